module time_result (
  input  logic [17:0] base,
  input  logic [15:0] first,
  input  logic [15:0] second,
  output logic [14:0] result
);

  // result = base - floor((first + second - K) / 2) for the strobe spacing K
  // of the case (1024 or 2048, 0 for strobe 0 alone). first and second are
  // the two scaled codes, or one code twice. base arrives with 1 + K / 2
  // already added, so 2 base - 1 - first - second is one carry-save row and
  // a single carry-propagate add
  logic [18:0] operand_base;
  logic [18:0] operand_first;
  logic [18:0] operand_second;
  logic [18:0] row_sum;
  logic [18:0] row_carry;
  logic [17:0] value;

  assign operand_base = {base, 1'b1};
  assign operand_first = ~{3'd0, first};
  assign operand_second = ~{3'd0, second};

  assign row_sum = operand_base ^ operand_first ^ operand_second;
  assign row_carry = {(operand_base[17:0] & operand_first[17:0]) | (operand_base[17:0] & operand_second[17:0]) | (operand_first[17:0] & operand_second[17:0]), 1'b0};
  assign value = 18'((row_sum + row_carry) >> 1);

  // clamp to -16384 .. 8191
  logic below;
  logic above;

  assign below = value[17] & (value[16:14] != 3'b111);
  assign above = ~value[17] & (value[16:13] != 4'd0);

  assign result = below ? 15'h4000 : (above ? 15'h1FFF : value[14:0]);

endmodule
