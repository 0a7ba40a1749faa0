`timescale 1ns/1ps

module reset_x_partition_tb;

  localparam real CORE_HALF_PERIOD_NS = 25.0 / 6;
  localparam int RESET_BX_CYCLES = 20;
  localparam int CHECK_BX_CYCLES = 40;

  logic clk_core = 1'bx;
  logic clk_bx = 1'bx;
  logic rst_core_n = 1'bx;
  logic rst_bx_n = 1'bx;
  logic sequence_wrap = 1'bx;
  logic bc0 = 1'bx;
  logic [47:0] mx0_data = 'x;
  logic [47:0] mx1_data = 'x;
  logic mx0_valid = 1'bx;
  logic mx1_valid = 1'bx;
  logic out_ready = 1'bx;
  logic cfg_valid = 1'bx;
  logic [15:0] cfg_data = 'x;
  logic scan_en = 1'bx;
  logic scan_mode = 1'bx;
  logic [7:0] scan_in = 'x;
  wire mx0_ready;
  wire mx1_ready;
  wire [47:0] out_data;
  wire [12:0] out_crossing;
  wire out_valid;
  wire [11:0] out_oldest;
  wire out_oldest_valid;
  wire [15:0] cfg_rdata;
  wire wake;
  wire [7:0] scan_out;

  hit_partition dut (.*);

  // out_data, out_crossing, out_oldest and cfg_rdata are read only beside a valid or
  // after a read packet, and scan_out is tied low in the RTL
  localparam int CONTROLS = 5;
  wire [CONTROLS-1:0] control = {wake, out_oldest_valid, out_valid, mx1_ready, mx0_ready};
  string names [CONTROLS] = '{"mx0_ready", "mx1_ready", "out_valid", "out_oldest_valid", "wake"};

  real first_unknown [CONTROLS];
  logic checking = 1'b0;
  int samples = 0;

  // clocks, bx rising with every third core edge
  initial begin
    #10;
    clk_core = 1'b0;
    clk_bx = 1'b0;
    forever begin
      for (int phase = 0; phase < 3; phase++) begin
        clk_core = 1'b1;
        if (phase == 0) clk_bx = 1'b1;
        #(CORE_HALF_PERIOD_NS);
        clk_core = 1'b0;
        if (phase == 1) clk_bx = 1'b0;
        #(CORE_HALF_PERIOD_NS);
      end
    end
  end

  always @(negedge clk_core) begin
    if (checking) begin
      samples++;
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(control[i]) && first_unknown[i] < 0) first_unknown[i] = $realtime;
      end
    end
  end

  initial begin
    foreach (first_unknown[i]) first_unknown[i] = -1.0;
    // the test controls select the mode, so they are known from the reset on
    #5;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    rst_core_n = 1'b0;
    rst_bx_n = 1'b0;
    repeat (RESET_BX_CYCLES) @(posedge clk_bx);

    // release between edges, with the controls idle from then on
    #5;
    mx0_valid = 1'b0;
    mx1_valid = 1'b0;
    out_ready = 1'b1;
    cfg_valid = 1'b0;
    bc0 = 1'b0;
    sequence_wrap = 1'b0;
    rst_core_n = 1'b1;
    rst_bx_n = 1'b1;
    checking = 1'b1;
    repeat (CHECK_BX_CYCLES) @(posedge clk_bx);
    #1;

    for (int i = 0; i < CONTROLS; i++) begin
      if (first_unknown[i] < 0)
        $display("PASS partition %s known in %0d samples", names[i], samples);
      else
        $display("FAIL partition %s unknown at %0.3f ns (%0b)", names[i], first_unknown[i], control[i]);
    end
    $finish;
  end

endmodule
