`timescale 1ns/1ps

module reset_x_top_tb;

  localparam real CORE_HALF_PERIOD_NS = 25.0 / 6;
  localparam int RESET_BX_CYCLES = 20;
  localparam int CHECK_BX_CYCLES = 40;

  logic clk_core = 1'bx;
  logic clk_bx = 1'bx;
  logic rst_core_n = 1'bx;
  logic rst_bx_n = 1'bx;
  logic [47:0] mx0_data = 'x;
  logic [47:0] mx1_data = 'x;
  logic [47:0] mx2_data = 'x;
  logic [47:0] mx3_data = 'x;
  logic [47:0] mx4_data = 'x;
  logic [47:0] mx5_data = 'x;
  logic [47:0] mx6_data = 'x;
  logic [47:0] mx7_data = 'x;
  logic mx0_valid = 1'bx;
  logic mx1_valid = 1'bx;
  logic mx2_valid = 1'bx;
  logic mx3_valid = 1'bx;
  logic mx4_valid = 1'bx;
  logic mx5_valid = 1'bx;
  logic mx6_valid = 1'bx;
  logic mx7_valid = 1'bx;
  logic [15:0] dl_data = 'x;
  logic ul0_ready = 1'bx;
  logic ul1_ready = 1'bx;
  logic scan_en = 1'bx;
  logic scan_mode = 1'bx;
  logic [7:0] scan_in = 'x;
  wire mx0_ready;
  wire mx1_ready;
  wire mx2_ready;
  wire mx3_ready;
  wire mx4_ready;
  wire mx5_ready;
  wire mx6_ready;
  wire mx7_ready;
  wire [47:0] ul0_data;
  wire [47:0] ul1_data;
  wire ul0_valid;
  wire ul1_valid;
  wire [15:0] st_data;
  wire st_valid;
  wire [7:0] scan_out;

  ishim_hf dut (.*);

  // ul*_data and st_data are read only beside their valid, and scan_out
  // carries no function outside shift
  localparam int CONTROLS = 11;
  wire [CONTROLS-1:0] control = {st_valid, ul1_valid, ul0_valid, mx7_ready, mx6_ready, mx5_ready,
                                 mx4_ready, mx3_ready, mx2_ready, mx1_ready, mx0_ready};
  string names [CONTROLS] = '{"mx0_ready", "mx1_ready", "mx2_ready", "mx3_ready", "mx4_ready", "mx5_ready",
                              "mx6_ready", "mx7_ready", "ul0_valid", "ul1_valid", "st_valid"};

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

    // release between edges, with the controls idle from then on; the
    // downlink has no valid, so it idles at 0 rather than x
    #5;
    {mx7_valid, mx6_valid, mx5_valid, mx4_valid, mx3_valid, mx2_valid, mx1_valid, mx0_valid} = '0;
    dl_data = '0;
    ul0_ready = 1'b1;
    ul1_ready = 1'b1;
    rst_core_n = 1'b1;
    rst_bx_n = 1'b1;
    checking = 1'b1;
    repeat (CHECK_BX_CYCLES) @(posedge clk_bx);
    #1;

    for (int i = 0; i < CONTROLS; i++) begin
      if (first_unknown[i] < 0)
        $display("PASS top %s known in %0d samples", names[i], samples);
      else
        $display("FAIL top %s unknown at %0.3f ns (%0b)", names[i], first_unknown[i], control[i]);
    end
    $finish;
  end

endmodule
