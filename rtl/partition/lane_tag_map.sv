module lane_tag_map (
  input  logic        clk_bx,
  input  logic        rst_bx_n,
  input  logic [47:0] lane_data,
  input  logic        lane_valid,
  input  logic        lane_ready,
  input  logic        core_reset,
  input  logic [11:0] crossing,
  input  logic [11:0] sequence_number,
  input  logic        restarted,
  input  logic [11:0] base,
  input  logic [11:0] restart_crossing,
  input  logic [11:0] previous,
  input  logic [12:0] restart_count,
  input  logic [11:0] previous2,
  input  logic [12:0] restart_count2,
  input  logic [11:0] head_tags [2],
  output logic [47:0] partition_data,
  output logic [12:0] partition_crossing,
  output logic        late,
  output logic [1:0]  older_than_head,
  output logic [1:0]  equal_to_head,
  output logic        waiting,
  output logic [11:0] waiting_sequence,
  output logic        waiting_old
);

  // latest crossing with the tag's number that has begun: the count whose base
  // stands in B (this count, or its previous pass through 4096), in P, in P2, or
  // none known (3)
  localparam logic [1:0] NO_COUNT = 2'd3;

  logic [11:0] tag;
  logic [1:0]  count_now;

  assign tag = lane_data[11:0];

  always_comb begin
    if (tag <= crossing) begin
      count_now = 2'd0;
    end else if (restarted & ({1'b0, tag} < restart_count)) begin
      count_now = 2'd1;
    end else if (restarted & ({1'b0, tag} < restart_count2)) begin
      count_now = 2'd2;
    end else if (restarted) begin
      count_now = NO_COUNT;
    end else begin
      count_now = 2'd0;
    end
  end

  // sequence number at the first offer, with the three sums formed beside the count decision
  logic [11:0] sum_base;
  logic [11:0] sum_previous;
  logic [11:0] sum_previous2;
  logic [11:0] offered_sequence;

  assign sum_base = base + tag;
  assign sum_previous = previous + tag;
  assign sum_previous2 = previous2 + tag;

  always_comb begin
    case (count_now)
      2'd1: offered_sequence = sum_previous;
      2'd2: offered_sequence = sum_previous2;
      default: offered_sequence = sum_base;
    endcase
  end

  // crossing number for the uplink, which the word carries beside s. the first
  // crossing of a count that a BC0 began carries the number of the crossing before
  // it instead, with the top bit set, so that a hit moved there still finds it
  logic        count_start;
  logic [12:0] offered_crossing;

  assign count_start = restarted & (tag == 12'd0);
  assign offered_crossing = count_start ? {1'b1, restart_crossing} : {1'b0, tag};

  // a waiting word keeps the s, the crossing and the late mark of its first offer
  // through any BC0. it is old after 1,024 bx edges at the port, counted from that
  // offer rather than from its tag, which may already be up to N crossings old then.
  // while the core reset empties the block, an old word's age stops at AGE_LIMIT,
  // so that a reset of any length leaves it within the modular compares. the
  // partition keeps the order of its own two old words, so only the order against
  // such a word of another partition is lost. under an uplink stall the ages run
  // on, because the held hits at the top keep theirs
  localparam logic [11:0] AGE_LIMIT = 12'd1984;

  logic        waiting_q;
  logic [11:0] held_sequence_q;
  logic [12:0] held_crossing_q;
  logic        held_late_q;
  logic [11:0] held_age;
  logic [11:0] sequence_kept;
  logic [9:0]  wait_count_q;
  logic        old_q;
  logic [11:0] sequence_now;
  logic        late_now;
  logic        held_next;
  logic        still_waiting;

  assign held_age = sequence_number - held_sequence_q;
  assign sequence_kept = (core_reset & old_q & (held_age >= AGE_LIMIT)) ? sequence_number - (AGE_LIMIT - 12'd1) : held_sequence_q;
  assign sequence_now = waiting_q ? held_sequence_q : offered_sequence;
  assign late_now = waiting_q ? held_late_q : (count_now == NO_COUNT);
  assign held_next = lane_valid & ~lane_ready;
  assign still_waiting = held_next & waiting_q;

  always_ff @(posedge clk_bx or negedge rst_bx_n) begin
    if (!rst_bx_n) begin
      waiting_q <= 1'b0;
      held_sequence_q <= '0;
      held_crossing_q <= '0;
      held_late_q <= 1'b0;
      wait_count_q <= '0;
      old_q <= 1'b0;
    end else begin
      waiting_q <= held_next;
      held_sequence_q <= waiting_q ? sequence_kept : offered_sequence;
      held_crossing_q <= waiting_q ? held_crossing_q : offered_crossing;
      held_late_q <= late_now;
      wait_count_q <= still_waiting ? wait_count_q + 10'd1 : 10'd0;
      old_q <= still_waiting & ~held_late_q & (old_q | (&wait_count_q));
    end
  end

  assign partition_data = {lane_data[47:12], sequence_now};
  assign partition_crossing = waiting_q ? held_crossing_q : offered_crossing;
  assign late = late_now;
  assign waiting = waiting_q & ~held_late_q;
  assign waiting_sequence = held_sequence_q;
  assign waiting_old = old_q;

  // order of s against the two lane heads. at the first offer each base's
  // distance to a head comes from registers, so the tag meets it in one sum and
  // the sum that forms s stays out of the lane ordering's path. a late word reads
  // as newer than both heads and unequal to them, so that it neither holds nor
  // reorders a lane
  for (genvar head = 0; head < 2; head++) begin : g_head
    logic [11:0] from_base;
    logic [11:0] from_previous;
    logic [11:0] from_previous2;
    logic [11:0] from_held;
    logic [11:0] difference;

    assign from_base = tag + 12'(base - head_tags[head]);
    assign from_previous = tag + 12'(previous - head_tags[head]);
    assign from_previous2 = tag + 12'(previous2 - head_tags[head]);
    assign from_held = held_sequence_q - head_tags[head];

    always_comb begin
      if (late_now) begin
        difference = 12'd1;
      end else if (waiting_q) begin
        difference = from_held;
      end else begin
        case (count_now)
          2'd1: difference = from_previous;
          2'd2: difference = from_previous2;
          default: difference = from_base;
        endcase
      end
    end

    assign older_than_head[head] = difference[11];
    assign equal_to_head[head] = difference == 12'd0;
  end

endmodule
