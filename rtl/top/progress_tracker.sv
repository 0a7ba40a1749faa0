module progress_tracker (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [11:0]      crossing_counter,
  input  logic [11:0]      oldest,
  input  logic             oldest_valid,
  input  logic [1:0]       held_valid,
  input  logic [1:0][11:0] held_crossing,
  input  logic             merge_valid,
  input  logic [11:0]      merge_crossing,
  input  logic             merge_blocked,
  output logic [11:0]      progress
);

  logic [11:0]      oldest_q;
  logic             oldest_valid_q;
  logic [1:0][11:0] pair_q;
  logic [11:0]      progress_q;

  function automatic logic [11:0] older(input logic [11:0] first, input logic [11:0] second);
    older = ((second - first) >= 12'd2048) ? second : first;
  endfunction

  // a missing tag, or one newer than the counter, stands for the counter
  function automatic logic [11:0] bounded(input logic valid, input logic [11:0] crossing, input logic [11:0] counter);
    bounded = (valid && (counter - crossing) < 12'd2048) ? crossing : counter;
  endfunction

  logic [11:0] from_oldest;
  logic [11:0] from_merge;
  logic [11:0] from_first;
  logic [11:0] from_second;

  assign from_oldest = bounded(oldest_valid_q, oldest_q, crossing_counter);
  assign from_merge = bounded(merge_valid, merge_crossing, crossing_counter);
  assign from_first = bounded(held_valid[0], held_crossing[0], crossing_counter);
  assign from_second = bounded(held_valid[1], held_crossing[1], crossing_counter);

  // partition report, then two pairs, then the oldest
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

      progress_q <= older(pair_q[0], pair_q[1]);
    end
  end

  assign progress = progress_q;

endmodule
