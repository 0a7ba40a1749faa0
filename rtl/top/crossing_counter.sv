module crossing_counter (
  input  logic        clk_bx,
  input  logic        rst_bx_n,
  input  logic        rst_bx_next_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        bc0,
  input  logic [1:0]  restart_done,
  output logic [11:0] crossing,
  output logic [11:0] crossing_next,
  output logic        restarted,
  output logic        restarted_next,
  output logic        reset_stale,
  output logic        reset_stale_next,
  output logic [11:0] sequence_number,
  output logic [11:0] sequence_number_next,
  output logic [11:0] base,
  output logic [11:0] base_next,
  output logic [11:0] previous,
  output logic [11:0] previous_next,
  output logic [12:0] restart_count,
  output logic [12:0] restart_count_next,
  output logic [11:0] previous2,
  output logic [11:0] previous2_next,
  output logic [12:0] restart_count2,
  output logic [12:0] restart_count2_next,
  output logic        bx_edge_next,
  output logic [1:0]  restart_request,
  output logic        restart_pulse
);

  logic        reset_stale_q;
  logic [3:0]  stale_timer_q;
  logic [1:0]  restart_request_q;
  logic        restart_pulse_q;

  crossing_sequence u_sequence (
    .clk_bx               (clk_bx),
    .rst_bx_n             (rst_bx_n),
    .rst_bx_next_n        (rst_bx_next_n),
    .bc0                  (bc0),
    .crossing             (crossing),
    .crossing_next        (crossing_next),
    .restarted            (restarted),
    .restarted_next       (restarted_next),
    .sequence_number      (sequence_number),
    .sequence_number_next (sequence_number_next),
    .base                 (base),
    .base_next            (base_next),
    .previous             (previous),
    .previous_next        (previous_next),
    .restart_count        (restart_count),
    .restart_count_next   (restart_count_next),
    .previous2            (previous2),
    .previous2_next       (previous2_next),
    .restart_count2       (restart_count2),
    .restart_count2_next  (restart_count2_next)
  );

  // only a bx reset asks the lanes to flush, and the restart pulse stays at 1 while it
  // acts
  always_ff @(posedge clk_bx or negedge rst_bx_n) begin
    if (!rst_bx_n) begin
      reset_stale_q <= 1'b1;
      stale_timer_q <= '0;
      restart_request_q <= 2'b11;
      restart_pulse_q <= 1'b1;
    end else begin
      reset_stale_q <= reset_stale_next;
      restart_pulse_q <= 1'b0;

      if (reset_stale_q & (restart_request_q == '0)) begin
        stale_timer_q <= stale_timer_q + 4'd1;
      end

      for (int lane = 0; lane < 2; lane++) begin
        if (restart_done[lane]) begin
          restart_request_q[lane] <= 1'b0;
        end
      end
    end
  end

  assign reset_stale = reset_stale_q;
  assign restart_request = restart_request_q;
  assign restart_pulse = restart_pulse_q;

  logic resetting;

  assign resetting = ~rst_bx_n | ~rst_bx_next_n;

  // hits from before a bx reset can reach the merge until the lanes have flushed and
  // the partitions have sent what their pipelines held, which takes far less than 16 bx
  // cycles. their sequence numbers mean nothing once the sequence wraps
  assign reset_stale_next = resetting | (reset_stale_q & ~&stale_timer_q & ~&sequence_number);

  // core phase, one-hot, with bit 0 set in the core cycle that starts at a bx edge. the
  // core reset ends at a bx edge, so the phase starts in step with clk_bx
  logic [2:0] phase_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phase_q <= 3'b001;
    end else begin
      phase_q <= {phase_q[1:0], phase_q[2]};
    end
  end

  assign bx_edge_next = phase_q[2];

endmodule
