`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD_NS = 20.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // both clock ports take the scan clock, and the resets are released
  `DESIGN dut (
    .clk_core   (clk),
    .clk_bx     (clk),
    .rst_core_n (1'b1),
    .rst_bx_n   (1'b1),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int length [CHAINS];
  int longest = 0;
  bit stream [CHAINS][];
  bit seen [CHAINS][];

  initial begin
    int one_at, random_from, random_to, shifts;
    int arrival, differ, first;
    string arrived;
    logic [30:0] lfsr;

    foreach (length[k]) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k])) begin
        $display("FAIL chain %0d: no expected length given", k);
        $finish;
      end
      if (length[k] > longest) longest = length[k];
    end

    // a single one, then a random word longer than the longest chain,
    // each behind enough zeros to flush the chain
    one_at = longest + 8;
    random_from = one_at + longest + 8;
    random_to = random_from + longest + 32;
    shifts = random_to + longest + 8;
    foreach (stream[k]) begin
      stream[k] = new[shifts];
      seen[k] = new[shifts];
      lfsr = 31'h1234567 + 31'(k) * 31'h9e3779b;
      for (int e = 0; e < shifts; e++) begin
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
        stream[k][e] = (e == one_at) || (e >= random_from && e < random_to && lfsr[0]);
      end
    end

    for (int e = 0; e < shifts; e++) begin
      foreach (stream[k]) scan_in[k] = stream[k][e];
      #(HALF_PERIOD_NS) clk = 1'b1;
      #(HALF_PERIOD_NS) clk = 1'b0;
      // strobe after the lockup latches have opened
      #1 foreach (seen[k]) seen[k][e] = scan_out[k];
    end

    foreach (stream[k]) begin
      arrival = -1;
      differ = 0;
      first = -1;
      for (int e = one_at; e < shifts && arrival < 0; e++) begin
        if (seen[k][e]) arrival = e - one_at + 1;
      end
      arrived = arrival < 0 ? "one never seen" : $sformatf("one after %0d shifts", arrival);
      if (length[k] <= 0) begin
        $display("FAIL chain %0d: no traced length, %s", k, arrived);
        continue;
      end
      for (int e = length[k] - 1; e < shifts; e++) begin
        if (seen[k][e] != stream[k][e - length[k] + 1]) begin
          differ++;
          if (first < 0) first = e;
        end
      end
      if (differ == 0 && arrival == length[k])
        $display("PASS chain %0d: %0d flops, %s, %0d-bit random word unchanged",
                 k, length[k], arrived, random_to - random_from);
      else
        $display("FAIL chain %0d: %0d flops expected, %s, %0d of %0d bits differ from shift %0d on",
                 k, length[k], arrived, differ, shifts - length[k] + 1, first);
    end
    $finish;
  end

endmodule
