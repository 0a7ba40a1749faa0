module clock_control (
  input  logic       clk_core,
  input  logic       clk_bx,
  input  logic       rst_core_n,
  input  logic       rst_bx_n,
  input  logic       scan_en,
  input  logic [3:0] partition_wake,
  input  logic [3:0] cfg_valid,
  input  logic [1:0] lane_busy,
  input  logic [1:0] lane_clear,
  output logic [3:0] partition_clk,
  output logic [1:0] lane_clk
);

  // configuration pending, from the first word until three bx cycles after the last
  logic [3:0][1:0] cfg_hold_q;
  logic [3:0]      cfg_pending;

  always_ff @(posedge clk_bx or negedge rst_bx_n) begin
    if (!rst_bx_n) begin
      cfg_hold_q <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (cfg_valid[p]) begin
          cfg_hold_q[p] <= 2'd3;
        end else if (cfg_hold_q[p] != 2'd0) begin
          cfg_hold_q[p] <= cfg_hold_q[p] - 2'd1;
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      cfg_pending[p] = cfg_valid[p] | (cfg_hold_q[p] != 2'd0);
    end
  end

  // reset in progress, held three bx cycles after both resets end
  logic [1:0] reset_hold_q;
  logic       resetting;

  always_ff @(posedge clk_bx or negedge rst_bx_n) begin
    if (!rst_bx_n) begin
      reset_hold_q <= 2'd3;
    end else if (!rst_core_n) begin
      reset_hold_q <= 2'd3;
    end else if (reset_hold_q != 2'd0) begin
      reset_hold_q <= reset_hold_q - 2'd1;
    end
  end

  // the core reset also opens the gates directly, from the cycle in which it asserts,
  // because the uplink queues clear at a core edge and the hold register sees the reset
  // only at the next bx edge
  assign resetting = (reset_hold_q != 2'd0) | ~rst_core_n;

  // lane terms
  logic [1:0] lane_pending;

  assign lane_pending = lane_busy | lane_clear;

  // regional gates, 0 to 3 for the partitions, 4 and 5 for the west and east halves
  regional_clock_gate u_gate_0 (
    .clk                   (clk_core),
    .wake                  ({1'b0, partition_wake[0]}),
    .configuration_pending (cfg_pending[0]),
    .reset_pending         (resetting),
    .test_enable           (scan_en),
    .gated_clk             (partition_clk[0])
  );

  regional_clock_gate u_gate_1 (
    .clk                   (clk_core),
    .wake                  ({1'b0, partition_wake[1]}),
    .configuration_pending (cfg_pending[1]),
    .reset_pending         (resetting),
    .test_enable           (scan_en),
    .gated_clk             (partition_clk[1])
  );

  regional_clock_gate u_gate_2 (
    .clk                   (clk_core),
    .wake                  ({1'b0, partition_wake[2]}),
    .configuration_pending (cfg_pending[2]),
    .reset_pending         (resetting),
    .test_enable           (scan_en),
    .gated_clk             (partition_clk[2])
  );

  regional_clock_gate u_gate_3 (
    .clk                   (clk_core),
    .wake                  ({1'b0, partition_wake[3]}),
    .configuration_pending (cfg_pending[3]),
    .reset_pending         (resetting),
    .test_enable           (scan_en),
    .gated_clk             (partition_clk[3])
  );

  regional_clock_gate u_gate_4 (
    .clk                   (clk_core),
    .wake                  (partition_wake[1:0]),
    .configuration_pending (lane_pending[0]),
    .reset_pending         (resetting),
    .test_enable           (scan_en),
    .gated_clk             (lane_clk[0])
  );

  regional_clock_gate u_gate_5 (
    .clk                   (clk_core),
    .wake                  (partition_wake[3:2]),
    .configuration_pending (lane_pending[1]),
    .reset_pending         (resetting),
    .test_enable           (scan_en),
    .gated_clk             (lane_clk[1])
  );

endmodule
