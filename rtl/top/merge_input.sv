module merge_input (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       partition_number,
  input  logic [47:0]      stream_data,
  input  logic [12:0]      stream_crossing,
  input  logic             stream_valid,
  input  logic             stream_late,
  output logic             stream_ready,
  output logic [1:0]       held_valid,
  output logic [1:0]       held_late,
  output logic [1:0][11:0] held_progress,
  output logic             merge_valid,
  output logic [47:0]      merge_word,
  output logic [11:0]      merge_sequence,
  output logic [11:0]      merge_progress,
  output logic             merge_late,
  input  logic             merge_take
);

  logic [1:0]       entry_valid_q;
  logic [1:0][60:0] slot_data_q;
  logic [1:0][11:0] held_sequence_q;
  logic [1:0]       held_late_q;
  logic [1:0]       held_rebin_q;
  logic [1:0][11:0] held_progress_q;
  logic             write_slot_q;
  logic             head_slot_q;
  logic             ready_q;
  logic             merge_valid_q;
  logic [47:0]      merge_word_q;
  logic [11:0]      merge_sequence_q;
  logic [11:0]      merge_progress_q;
  logic             merge_late_q;

  logic       accept;
  logic       advance;
  logic [1:0] entry_valid_next;

  assign accept = stream_valid & ready_q;
  assign advance = entry_valid_q[0] & (~merge_valid_q | merge_take);

  // skid buffer, entry 0 is the head and entry 1 the hit behind it
  always_comb begin
    entry_valid_next = entry_valid_q;
    if (advance) begin
      entry_valid_next = {1'b0, entry_valid_q[1]};
    end
    if (accept) begin
      if (entry_valid_next[0]) begin
        entry_valid_next[1] = 1'b1;
      end else begin
        entry_valid_next[0] = 1'b1;
      end
    end
  end

  // the words sit in a ring that is written on accept alone, so they can stay near the
  // partition pins. only the pointers, the merge register and a copy of the sequence
  // numbers in entry order wait for the take decision, which comes late from the reorder
  // control.
  // the copy feeds the progress trackers, which cannot wait for the head select. it
  // keeps the late mark and the sign of the time, which is the rebin bit, and the
  // progress term s + 1, or s for a rebinned hit, so that no sum stands in front of
  // the trackers' compares
  logic [11:0] stream_progress;

  assign stream_progress = stream_data[47:36] + {11'd0, ~stream_data[14]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
      slot_data_q <= '0;
      write_slot_q <= 1'b0;
      head_slot_q <= 1'b0;
      held_sequence_q <= '0;
      held_late_q <= '0;
      held_rebin_q <= '0;
      held_progress_q <= '0;
      ready_q <= 1'b0;
    end else begin
      entry_valid_q <= entry_valid_next;
      ready_q <= ~entry_valid_next[1];

      if (accept) begin
        slot_data_q[write_slot_q] <= {stream_crossing, stream_data};
        write_slot_q <= ~write_slot_q;
      end

      if (advance) begin
        head_slot_q <= ~head_slot_q;
      end

      if (advance & entry_valid_q[1]) begin
        held_sequence_q[0] <= held_sequence_q[1];
        held_late_q[0] <= held_late_q[1];
        held_rebin_q[0] <= held_rebin_q[1];
        held_progress_q[0] <= held_progress_q[1];
      end else if (accept & (advance | ~entry_valid_q[0])) begin
        held_sequence_q[0] <= stream_data[47:36];
        held_late_q[0] <= stream_late;
        held_rebin_q[0] <= stream_data[14];
        held_progress_q[0] <= stream_progress;
      end

      if (accept & (advance ? entry_valid_q[1] : entry_valid_q[0])) begin
        held_sequence_q[1] <= stream_data[47:36];
        held_late_q[1] <= stream_late;
        held_rebin_q[1] <= stream_data[14];
        held_progress_q[1] <= stream_progress;
      end
    end
  end

  // rebin and crossing number of the head, from the entry-order copy and the
  // crossing that the partition carried from the lane port
  logic [60:0] head;
  logic [11:0] head_sequence;
  logic        head_late;
  logic        rebin;
  logic [12:0] binned_time;
  logic [11:0] binned_crossing;
  logic [11:0] binned_sequence;
  logic        count_start;
  logic [11:0] crossing_same;
  logic [11:0] crossing_before;

  assign head = slot_data_q[head_slot_q];
  assign head_sequence = held_sequence_q[0];

  // a hit marked at its lane port names no crossing that has begun. no other hit lies
  // ahead of the current crossing, and one held through a long stall may seem to
  assign head_late = held_late_q[0];

  // the first crossing of a count that a BC0 began carries the number of the
  // crossing before it
  assign count_start = head[60];
  assign crossing_same = count_start ? 12'd0 : head[59:48];
  assign crossing_before = count_start ? head[59:48] : head[59:48] - 12'd1;

  assign rebin = held_rebin_q[0];
  assign binned_time = (head[14:13] == 2'b10) ? 13'd0 : head[12:0];
  assign binned_crossing = rebin ? crossing_before : crossing_same;
  assign binned_sequence = head_sequence - {11'd0, rebin};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid_q <= 1'b0;
      merge_word_q <= '0;
      merge_sequence_q <= '0;
      merge_progress_q <= '0;
      merge_late_q <= 1'b0;
    end else begin
      merge_valid_q <= advance | (merge_valid_q & ~merge_take);
      if (advance) begin
        merge_word_q <= {binned_crossing, partition_number, head[35:31], head[30:24], head[23:15], binned_time};
        merge_sequence_q <= binned_sequence;
        merge_progress_q <= head_sequence + {11'd0, ~rebin};
        merge_late_q <= head_late;
      end
    end
  end

  assign stream_ready = ready_q;
  assign held_valid = entry_valid_q;
  assign held_late = held_late_q;
  assign held_progress = held_progress_q;
  assign merge_valid = merge_valid_q;
  assign merge_word = merge_word_q;
  assign merge_sequence = merge_sequence_q;
  assign merge_progress = merge_progress_q;
  assign merge_late = merge_late_q;

endmodule
