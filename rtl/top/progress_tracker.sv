module progress_tracker (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [11:0]      crossing_counter,
  input  logic             restarted,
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

  // a tag is from before a restart if it is newer than the counter, or above it while the
  // counter has not wrapped since the restart
  function automatic logic before_restart(input logic [11:0] crossing, input logic [11:0] counter, input logic counter_restarted);
    before_restart = ((counter - crossing) >= 12'd2048) | (counter_restarted & (crossing > counter));
  endfunction

  // a missing tag stands for the counter. a tag from before a restart may have hits of
  // every crossing since the restart behind it, so it stands for crossing 0, where the
  // counter restarts
  function automatic logic [11:0] bounded(input logic valid, input logic stale, input logic [11:0] crossing, input logic [11:0] counter);
    if (!valid) begin
      bounded = counter;
    end else if (stale) begin
      bounded = '0;
    end else begin
      bounded = crossing;
    end
  endfunction

  // partition report, merge register and skid entries
  logic [3:0]       source_valid;
  logic [3:0][11:0] source_crossing;
  logic [3:0]       source_stale;
  logic [3:0][11:0] source_distance;
  logic [3:0][11:0] source_progress;

  assign source_valid = {held_valid[1], held_valid[0], merge_valid, oldest_valid_q};
  assign source_crossing = {held_crossing[1], held_crossing[0], merge_crossing, oldest_q};

  for (genvar s = 0; s < 4; s++) begin : g_source
    assign source_stale[s] = before_restart(source_crossing[s], crossing_counter, restarted);
    assign source_distance[s] = source_crossing[s] - window_base;
    assign source_progress[s] = bounded(source_valid[s], source_stale[s], source_crossing[s], crossing_counter);
  end

  // closing of the window base, in the same cycle as the registers it reads. each
  // source is compared with the base on its own, because the oldest of them reaches
  // base + D only when all of them do. the counter and crossing 0 are compared once,
  // beside the age tests, and the age only selects the result
  function automatic logic reaches(input logic [11:0] distance, input logic [3:0] delay);
    reaches = ~distance[11] & (distance[10:0] >= {7'd0, delay});
  endfunction

  logic [11:0] counter_distance;
  logic [11:0] restart_distance;
  logic        counter_reaches;
  logic        restart_reaches;
  logic [3:0]  source_reaches;

  assign counter_distance = crossing_counter - window_base;
  assign restart_distance = 12'd0 - window_base;
  assign counter_reaches = reaches(counter_distance, close_delay);
  assign restart_reaches = reaches(restart_distance, close_delay);

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (!source_valid[s]) begin
        source_reaches[s] = counter_reaches;
      end else if (source_stale[s]) begin
        source_reaches[s] = restart_reaches;
      end else begin
        source_reaches[s] = reaches(source_distance[s], close_delay);
      end
    end
  end

  assign reached = merge_blocked | (&source_reaches);

  // partition report, then two pairs, then the oldest. the last stage bounds again,
  // because the pairs may still hold tags from before a restart of the counter
  logic [11:0] pair_oldest;
  logic [11:0] pair_progress;

  assign pair_oldest = older(pair_q[0], pair_q[1]);
  assign pair_progress = before_restart(pair_oldest, crossing_counter, restarted) ? 12'd0 : pair_oldest;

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
        pair_q[0] <= older(source_progress[0], source_progress[1]);
        pair_q[1] <= older(source_progress[2], source_progress[3]);
      end

      progress_q <= pair_progress;
    end
  end

  assign progress = progress_q;

endmodule
