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
  output logic        bx_edge_next,
  output logic [1:0]  restart_request,
  output logic        restart_pulse
);

  logic [11:0] crossing_q;
  logic        restarted_q;
  logic [1:0]  restart_request_q;
  logic        restart_pulse_q;

  // a bx reset restarts the counter like a BC0, so it also asks both lanes to flush
  always_ff @(posedge clk_bx or negedge rst_bx_n) begin
    if (!rst_bx_n) begin
      crossing_q <= '0;
      restarted_q <= 1'b1;
      restart_request_q <= 2'b11;
      restart_pulse_q <= 1'b1;
    end else begin
      if (bc0) begin
        crossing_q <= '0;
      end else begin
        crossing_q <= crossing_q + 12'd1;
      end

      restarted_q <= restarted_next;

      restart_pulse_q <= bc0;

      for (int lane = 0; lane < 2; lane++) begin
        if (bc0) begin
          restart_request_q[lane] <= 1'b1;
        end else if (restart_done[lane]) begin
          restart_request_q[lane] <= 1'b0;
        end
      end
    end
  end

  assign crossing = crossing_q;
  assign restarted = restarted_q;
  assign restart_request = restart_request_q;
  assign restart_pulse = restart_pulse_q;

  // value after the next bx edge. the counter stays at 0 through the edge at which
  // the bx reset ends, so a reset now or at that edge gives 0
  assign crossing_next = (bc0 | ~rst_bx_n | ~rst_bx_next_n) ? 12'd0 : crossing_q + 12'd1;

  // set by every restart and cleared by the wrap from 4095, so that tags above the
  // counter are known to be from before a restart even when it came late in the count
  assign restarted_next = bc0 | ~rst_bx_n | ~rst_bx_next_n | (restarted_q & ~&crossing_q);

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
