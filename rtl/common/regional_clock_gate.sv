module regional_clock_gate (
  input  logic       clk,
  input  logic [1:0] wake,
  input  logic       configuration_pending,
  input  logic       reset_pending,
  input  logic       test_enable,
  output logic       gated_clk
);

  logic enable;

  // the wake terms arrive last, so the or sits here beside the cell
  assign enable = wake[0] | wake[1] | configuration_pending | reset_pending;

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
