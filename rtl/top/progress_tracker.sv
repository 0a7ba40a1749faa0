module progress_tracker (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [11:0]      sequence_number,
  input  logic             window_advance,
  input  logic             window_jump,
  input  logic [11:0]      window_follow,
  input  logic [3:0]       close_delay,
  input  logic [11:0]      oldest,
  input  logic             oldest_valid,
  input  logic [1:0]       held_counted,
  input  logic [1:0][11:0] held_progress,
  input  logic             merge_counted,
  input  logic [11:0]      merge_progress,
  input  logic             pending_counted,
  input  logic [11:0]      pending_sequence,
  input  logic [11:0]      pending_progress,
  input  logic             pending_blocked,
  input  logic             pending_taken,
  output logic [11:0]      progress,
  output logic             idle,
  output logic             reached
);

  logic [11:0]      oldest_q;
  logic             oldest_valid_q;
  logic [4:0][11:0] source_q;
  logic [2:0][11:0] group_q;
  logic [11:0]      progress_q;
  logic             sources_idle_q;
  logic             group_idle_q;
  logic             idle_q;

  // the older of two sources by their age from the current crossing, which holds for
  // ages up to 4095, so that a word that waited through a long core reset is not taken
  // for a newer one. a source above the current crossing was written before the
  // sequence number last wrapped and is older than one at or below it, so plain
  // compares give the order without subtracting the sequence number
  function automatic logic second_older(input logic [11:0] first, input logic [11:0] second);
    logic first_above;
    logic second_above;

    first_above = first > sequence_number;
    second_above = second > sequence_number;
    second_older = (first_above == second_above) ? (second < first) : second_above;
  endfunction

  function automatic logic [11:0] older(input logic [11:0] first, input logic [11:0] second);
    older = second_older(first, second) ? second : first;
  endfunction

  // window base copy. it follows the base in the reorder control exactly, and keep
  // stops synthesis from merging them
  logic [11:0] window_q;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_q <= '0;
    end else if (window_jump) begin
      window_q <= window_follow;
    end else if (window_advance) begin
      window_q <= window_q + 12'd1;
    end
  end

  // sources against the base. a hit whose time is known at the top counts as the
  // crossing after the one it is written into, s + 1 or s when rebinned, because it
  // can move no further, and the merge input keeps that term beside s. a hit in the
  // partition counts by its own s. a missing source stands for the sequence number of
  // the current crossing
  logic [2:0]       sequence_valid;
  logic [2:0][11:0] stepped;
  logic [4:0]       source_counted;
  logic [5:0][11:0] point;

  assign sequence_valid = {held_counted[1], held_counted[0], oldest_valid_q};
  assign stepped = {held_progress[1], held_progress[0], oldest_q};
  assign source_counted = {pending_counted, merge_counted, sequence_valid};
  assign point = {sequence_number, pending_progress, merge_progress, stepped};

  // closing of the window base, registered one cycle ahead against the base that the
  // next cycle will have. each source is compared with the base on its own, because
  // the oldest of them reaches base + D only when all of them do. a source reaches from
  // base + D up to 2047 crossings ahead of the current crossing, the limit of the merge,
  // so that a stall of any length keeps it ahead of the base. a hit leaving the pending
  // register in this cycle no longer counts, so that the base can close right after
  // the last write of the crossing above it. a base that jumps to the progress holds
  // the close for one cycle
  logic [11:0] counter_distance;
  logic        lag_beyond;
  logic [7:0]  window_high_above;
  logic [5:0]  at_delay;
  logic [5:0]  beyond_delay;
  logic [4:0]  source_reaches;
  logic [4:0]  source_reaches_after;
  logic        reached_q;

  assign counter_distance = sequence_number - window_q;
  assign lag_beyond = counter_distance > 12'd2048;
  assign window_high_above = window_q[11:4] + 8'd1;

  // distance of the sources and the current crossing from the base against D. a
  // distance below 16 has the high bits of the base, or of the base + 16 after a
  // borrow from the low bits, so only the low four bits are subtracted
  for (genvar s = 0; s < 6; s++) begin : g_delay
    logic       low_borrow;
    logic [3:0] low_distance;
    logic       near;

    assign low_borrow = point[s][3:0] < window_q[3:0];
    assign low_distance = point[s][3:0] - window_q[3:0];
    assign near = low_borrow ? (point[s][11:4] == window_high_above)
                             : (point[s][11:4] == window_q[11:4]);
    assign at_delay[s] = ~near | (low_distance >= close_delay);
    assign beyond_delay[s] = ~near | (low_distance > close_delay);
  end

  // a source is within the limit when it lies between the base and the current
  // crossing, or less than 2048 crossings ahead of it. against base + 1 a source has
  // one crossing less, so it needs D + 1 against the same limit. a source at the base
  // wraps to 4095 there, which is within the limit only for a lag beyond 2048
  // crossings. the current crossing itself is always within the limit
  for (genvar s = 0; s < 5; s++) begin : g_reach
    logic        far_ahead;
    logic        source_past;
    logic        counter_past;
    logic        below_counter;
    logic        in_limit;
    logic        at_base;

    assign far_ahead = 12'(point[s] - sequence_number) >= 12'd2048;
    assign source_past = point[s] >= window_q;
    assign counter_past = sequence_number >= window_q;
    assign below_counter = (source_past == counter_past) ? (point[s] < sequence_number)
                                                         : source_past;
    assign in_limit = below_counter | ~far_ahead;
    assign at_base = point[s] == window_q;
    assign source_reaches[s] = source_counted[s] ? at_delay[s] & in_limit : at_delay[5];
    assign source_reaches_after[s] = source_counted[s] ? (beyond_delay[s] & in_limit)
                                                         | (at_base & lag_beyond)
                                                       : beyond_delay[5];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reached_q <= 1'b0;
    end else if (window_jump) begin
      reached_q <= 1'b0;
    end else if (window_advance) begin
      reached_q <= &(source_reaches_after | {pending_taken, 4'd0});
    end else begin
      reached_q <= &(source_reaches | {pending_taken, 4'd0});
    end
  end

  assign reached = pending_blocked | reached_q;

  // progress for a following base: partition report, then the sources, then three
  // groups, then the oldest
  logic [2:0][11:0] mapped;

  for (genvar t = 0; t < 3; t++) begin : g_map
    assign mapped[t] = sequence_valid[t] ? stepped[t] : sequence_number;
  end

  // the last stage compares all three pairs of groups at once and picks from them,
  // so that one compare lies between the sequence number and the progress
  logic        group_take_one;
  logic        group_two_over_zero;
  logic        group_two_over_one;
  logic        group_take_two;
  logic [11:0] group_older;

  assign group_take_one = second_older(group_q[0], group_q[1]);
  assign group_two_over_zero = second_older(group_q[0], group_q[2]);
  assign group_two_over_one = second_older(group_q[1], group_q[2]);
  assign group_take_two = group_take_one ? group_two_over_one : group_two_over_zero;
  assign group_older = group_take_one ? group_q[1] : group_q[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest_q <= '0;
      oldest_valid_q <= 1'b0;
      source_q <= '0;
      group_q <= '0;
      progress_q <= '0;
      sources_idle_q <= 1'b0;
      group_idle_q <= 1'b0;
      idle_q <= 1'b0;
    end else begin
      oldest_q <= oldest;
      oldest_valid_q <= oldest_valid;

      if (pending_blocked) begin
        source_q <= {5{pending_sequence}};
      end else begin
        source_q[2:0] <= mapped;
        source_q[3] <= merge_counted ? merge_progress : sequence_number;
        source_q[4] <= pending_counted ? pending_progress : sequence_number;
      end

      group_q[0] <= older(source_q[0], source_q[1]);
      group_q[1] <= older(source_q[2], source_q[3]);
      group_q[2] <= source_q[4];
      progress_q <= group_take_two ? group_q[2] : group_older;

      // no hit of the partition anywhere, in step with the progress
      sources_idle_q <= ~|sequence_valid & ~merge_counted & ~pending_counted;
      group_idle_q <= sources_idle_q;
      idle_q <= group_idle_q;
    end
  end

  assign progress = progress_q;
  assign idle = idle_q;

endmodule
