module crossing_counter (
  input  logic        clk_bx,
  input  logic        rst_bx_n,
  input  logic        bc0,
  input  logic [1:0]  restart_done,
  output logic [11:0] crossing,
  output logic [1:0]  restart_request,
  output logic        restart_pulse
);

  logic [11:0] crossing_q;
  logic [1:0]  restart_request_q;
  logic        restart_pulse_q;

  // a bx reset restarts the counter like a BC0, so it also asks both lanes to flush
  always_ff @(posedge clk_bx or negedge rst_bx_n) begin
    if (!rst_bx_n) begin
      crossing_q <= '0;
      restart_request_q <= 2'b11;
      restart_pulse_q <= 1'b1;
    end else begin
      if (bc0) begin
        crossing_q <= '0;
      end else begin
        crossing_q <= crossing_q + 12'd1;
      end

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
  assign restart_request = restart_request_q;
  assign restart_pulse = restart_pulse_q;

endmodule
