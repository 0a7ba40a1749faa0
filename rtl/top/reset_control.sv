module reset_control (
  input  logic clk_core,
  input  logic clk_bx,
  input  logic rst_core_in_n,
  input  logic rst_bx_in_n,
  input  logic scan_mode,
  output logic rst_core_n,
  output logic rst_bx_n,
  output logic rst_bx_next_n
);

  logic core_synced_n;
  logic core_retimed_q;
  logic bx_synced_n;
  logic bx_retimed_q;

  reset_sync u_core_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_in_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_synced_n)
  );

  reset_sync u_bx_sync (
    .clk       (clk_bx),
    .rst_in_n  (rst_bx_in_n),
    .scan_mode (scan_mode),
    .rst_out_n (bx_synced_n)
  );

  // both resets assert and end only at a bx edge, so mx*_ready falls before the
  // next lane transfer. these flops are the resets themselves and have none of their own
  always_ff @(posedge clk_bx) begin
    core_retimed_q <= core_synced_n;
    bx_retimed_q <= bx_synced_n;
  end

  assign rst_core_n = core_retimed_q | scan_mode;
  assign rst_bx_n = bx_retimed_q | scan_mode;
  assign rst_bx_next_n = bx_synced_n;

endmodule
