module miter (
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
  input  logic             pending_taken
);

  logic [11:0] old_progress;
  logic        old_idle;
  logic        old_reached;
  logic [11:0] new_progress;
  logic        new_idle;
  logic        new_reached;

  progress_tracker_old u_old (
    .clk, .rst_n, .sequence_number, .window_advance, .window_jump, .window_follow,
    .close_delay, .oldest, .oldest_valid, .held_counted, .held_progress, .merge_counted,
    .merge_progress, .pending_counted, .pending_sequence, .pending_progress,
    .pending_blocked, .pending_taken,
    .progress (old_progress), .idle (old_idle), .reached (old_reached)
  );

  progress_tracker u_new (
    .clk, .rst_n, .sequence_number, .window_advance, .window_jump, .window_follow,
    .close_delay, .oldest, .oldest_valid, .held_counted, .held_progress, .merge_counted,
    .merge_progress, .pending_counted, .pending_sequence, .pending_progress,
    .pending_blocked, .pending_taken,
    .progress (new_progress), .idle (new_idle), .reached (new_reached)
  );

  // equal resets: both start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // outputs in every cycle
  always_comb begin
    assert (old_progress == new_progress);
    assert (old_idle == new_idle);
    assert (old_reached == new_reached);
  end

`ifdef STATE
  // matched state, as the induction invariant
  always_comb begin
    if (started) begin
      assert (u_old.window_q == u_new.window_q);
      assert (u_old.reached_q == u_new.reached_q);
      assert (u_old.oldest_q == u_new.oldest_q);
      assert (u_old.oldest_valid_q == u_new.oldest_valid_q);
      assert (u_old.source_q == u_new.source_q);
      assert (u_old.group_q == u_new.group_q);
      assert (u_old.progress_q == u_new.progress_q);
      assert (u_old.sources_idle_q == u_new.sources_idle_q);
      assert (u_old.group_idle_q == u_new.group_idle_q);
      assert (u_old.idle_q == u_new.idle_q);
    end
  end
`endif

`ifdef TERMS
  // per-source close terms, each a small cone of its own
  always_comb begin
    if (started) begin
      assert (u_old.source_reaches == u_new.source_reaches);
      assert (u_old.source_reaches_after == u_new.source_reaches_after);
      assert (u_old.lag_beyond == u_new.lag_beyond);
    end
  end
`endif

endmodule
