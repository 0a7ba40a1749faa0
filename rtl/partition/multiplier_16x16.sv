module multiplier_16x16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] multiplicand,
  input  logic [15:0] multiplier,
  output logic [15:0] product_high
);

  function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] sum;
    logic [31:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // partial products
  logic [31:0] partial [16];

  for (genvar j = 0; j < 16; j++) begin : g_partial
    assign partial[j] = multiplier[j] ? {16'd0, multiplicand} << j : 32'd0;
  end

  // carry-save tree, 16 to 11 to 8 to 6 to 4 to 3 rows
  logic [31:0] level1 [11];
  logic [31:0] level2 [8];
  logic [31:0] level3 [6];
  logic [31:0] level4 [4];
  logic [31:0] level5 [3];

  assign {level1[1], level1[0]} = compress(partial[0], partial[1], partial[2]);
  assign {level1[3], level1[2]} = compress(partial[3], partial[4], partial[5]);
  assign {level1[5], level1[4]} = compress(partial[6], partial[7], partial[8]);
  assign {level1[7], level1[6]} = compress(partial[9], partial[10], partial[11]);
  assign {level1[9], level1[8]} = compress(partial[12], partial[13], partial[14]);
  assign level1[10] = partial[15];

  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
  assign {level2[5], level2[4]} = compress(level1[6], level1[7], level1[8]);
  assign level2[6] = level1[9];
  assign level2[7] = level1[10];

  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
  assign {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);
  assign level3[4] = level2[6];
  assign level3[5] = level2[7];

  assign {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
  assign {level4[3], level4[2]} = compress(level3[3], level3[4], level3[5]);

  assign {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
  assign level5[2] = level4[3];

  // stage one
  logic [31:0] row_q [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_q[0] <= '0;
      row_q[1] <= '0;
      row_q[2] <= '0;
    end else begin
      row_q[0] <= level5[0];
      row_q[1] <= level5[1];
      row_q[2] <= level5[2];
    end
  end

  // stage two, last compression and carry-propagate add
  logic [31:0] final_sum;
  logic [31:0] final_carry;
  logic [15:0] product_high_q;

  assign {final_carry, final_sum} = compress(row_q[0], row_q[1], row_q[2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_high_q <= '0;
    end else begin
      product_high_q <= 16'((final_sum + final_carry) >> 16);
    end
  end

  assign product_high = product_high_q;

endmodule
