module progress_tracker (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [11:0]      crossing_counter,
  input  logic [11:0]      window_base,
  input  logic [3:0]       close_delay,
  input  logic [11:0]      oldest,
  input  logic             oldest_valid,
  input  logic [1:0]       held_valid,
  input  logic [1:0][11:0] held_crossing,
  input  logic             merge_valid,
  input  logic [11:0]      merge_crossing,
  input  logic             merge_blocked,
  output logic [11:0]      progress,
  output logic             reached
);

  logic [11:0]      oldest_q;
  logic             oldest_valid_q;
  logic [1:0][11:0] pair_q;
  logic [11:0]      progress_q;

  function automatic logic [11:0] older(input logic [11:0] first, input logic [11:0] second);
    older = ((second - first) >= 12'd2048) ? second : first;
  endfunction

  // a missing tag stands for the counter. a tag newer than the counter is from before
  // a restart and may have hits of every crossing since the restart behind it, so it
  // stands for crossing 0, where the counter restarts
  function automatic logic [11:0] bounded(input logic valid, input logic [11:0] crossing, input logic [11:0] counter);
    if (!valid) begin
      bounded = counter;
    end else if ((counter - crossing) >= 12'd2048) begin
      bounded = '0;
    end else begin
      bounded = crossing;
    end
  endfunction

  logic [11:0] from_oldest;
  logic [11:0] from_merge;
  logic [11:0] from_first;
  logic [11:0] from_second;

  assign from_oldest = bounded(oldest_valid_q, oldest_q, crossing_counter);
  assign from_merge = bounded(merge_valid, merge_crossing, crossing_counter);
  assign from_first = bounded(held_valid[0], held_crossing[0], crossing_counter);
  assign from_second = bounded(held_valid[1], held_crossing[1], crossing_counter);

  // closing of the window base, in the same cycle as the registers it reads. each
  // source is compared with the base on its own, because the oldest of them reaches
  // base + D only when all of them do
  function automatic logic reaches(input logic [11:0] value, input logic [11:0] base, input logic [3:0] delay);
    logic [11:0] distance;
    distance = value - base;
    reaches = ~distance[11] & (distance[10:0] >= {7'd0, delay});
  endfunction

  assign reached = merge_blocked
                 | (reaches(from_oldest, window_base, close_delay)
                  & reaches(from_merge, window_base, close_delay)
                  & reaches(from_first, window_base, close_delay)
                  & reaches(from_second, window_base, close_delay));

  // partition report, then two pairs, then the oldest. the last stage bounds again,
  // because the pairs may still hold tags from before a restart of the counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest_q <= '0;
      oldest_valid_q <= 1'b0;
      pair_q <= '0;
      progress_q <= '0;
    end else begin
      oldest_q <= oldest;
      oldest_valid_q <= oldest_valid;

      if (merge_blocked) begin
        pair_q[0] <= merge_crossing;
        pair_q[1] <= merge_crossing;
      end else begin
        pair_q[0] <= older(from_oldest, from_merge);
        pair_q[1] <= older(from_first, from_second);
      end

      progress_q <= bounded(1'b1, older(pair_q[0], pair_q[1]), crossing_counter);
    end
  end

  assign progress = progress_q;

endmodule
