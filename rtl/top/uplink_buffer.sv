module uplink_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_enable,
  input  logic        read_ahead,
  input  logic        read_confirm,
  input  logic        read_cancel,
  input  logic [47:0] read_data,
  output logic        read_ready,
  output logic [47:0] uplink_data,
  output logic        uplink_valid,
  input  logic        uplink_ready,
  output logic        busy
);

  logic             read_issued_q;
  logic             issued_ahead_q;
  logic [47:0]      read_data_q;
  logic             read_valid_q;
  logic             valid_ahead_q;
  logic [1:0]       count_q;
  logic [1:0]       ahead_count_q;
  logic             head_valid_q;
  logic [2:0][47:0] entry_q;

  // read data register at the macro pins, loaded every cycle with nothing in front. a
  // word that cannot move on is held by not reading, so the macro output keeps it
  always_ff @(posedge clk) begin
    read_data_q <= read_data;
  end

  // words read ahead of the base's close stay at the tail, behind every word of the
  // base, and are counted apart. a confirm makes them ordinary words, and a cancel
  // drops them wherever they are
  logic       push;
  logic       pop;
  logic       push_kept;
  logic       issued_kept;
  logic       valid_kept;
  logic [1:0] count_after_pop;
  logic [1:0] count_without_pop;
  logic [1:0] count_next;
  logic [1:0] ahead_count_next;
  logic       read_valid_next;
  logic       read_valid_load;

  assign push = read_valid_q & (count_q != 2'd3);
  assign pop = head_valid_q & uplink_ready;
  assign count_after_pop = count_q - {1'b0, pop};
  assign count_without_pop = count_q + {1'b0, push};
  assign read_valid_next = read_issued_q | (read_valid_q & ~push);

  assign issued_kept = read_issued_q & ~(read_cancel & issued_ahead_q);
  assign valid_kept = read_valid_q & ~push & ~(read_cancel & valid_ahead_q);
  assign push_kept = push & ~(read_cancel & valid_ahead_q);
  assign read_valid_load = issued_kept | valid_kept;

  always_comb begin
    if (read_cancel) begin
      count_next = count_after_pop - ahead_count_q + {1'b0, push_kept};
      ahead_count_next = 2'd0;
    end else if (read_confirm) begin
      count_next = count_after_pop + {1'b0, push};
      ahead_count_next = 2'd0;
    end else begin
      count_next = count_after_pop + {1'b0, push};
      ahead_count_next = ahead_count_q + {1'b0, push & valid_ahead_q};
    end
  end

  // The read decision assumes that no word leaves at this edge and that no word read
  // ahead is dropped, so that ul*_ready and the cancel reach only the queue registers.
  // The third entry keeps one word per cycle while ul*_ready stays at 1.
  assign read_ready = ~read_valid_next | (count_without_pop != 2'd3);

  // output queue at the south pins, entry 0 at the head
  // the queue is cleared synchronously, so that ul*_valid falls at the first core edge
  // after the reset asserts, on a timed path, and no clear arc reaches the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued_q <= 1'b0;
      issued_ahead_q <= 1'b0;
      read_valid_q <= 1'b0;
      valid_ahead_q <= 1'b0;
      count_q <= 2'd0;
      ahead_count_q <= 2'd0;
      head_valid_q <= 1'b0;
    end else begin
      read_issued_q <= read_enable;
      issued_ahead_q <= read_enable & read_ahead;
      read_valid_q <= read_valid_load;
      valid_ahead_q <= ~read_confirm & (issued_kept ? issued_ahead_q : valid_ahead_q);
      count_q <= count_next;
      ahead_count_q <= ahead_count_next;
      head_valid_q <= count_next != ahead_count_next;
    end
  end

  // the words need no reset, since ul*_data is read only beside ul*_valid
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (push & (count_after_pop == 2'(i))) begin
        entry_q[i] <= read_data_q;
      end else if (pop & (i < 2)) begin
        entry_q[i] <= entry_q[(i < 2) ? i + 1 : i];
      end
    end
  end

  assign uplink_data = entry_q[0];
  assign uplink_valid = head_valid_q;
  assign busy = read_issued_q | read_valid_q | (count_q != 2'd0);

endmodule
