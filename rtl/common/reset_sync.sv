module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic       rst_async_n;
  logic [1:0] stage_q;

  // scan_mode keeps the raw reset away from the stages so that shifting never resets
  assign rst_async_n = rst_in_n | scan_mode;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage_q <= 2'b00;
    end else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  assign rst_out_n = stage_q[1] | scan_mode;

endmodule
