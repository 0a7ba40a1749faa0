module time_result (
  input  logic [17:0] base,
  input  logic [15:0] time0,
  input  logic [15:0] time1,
  input  logic        valid0,
  input  logic        valid1,
  output logic [14:0] result
);

  // result = base - floor(S / 2) = floor((2 base - S + 1) / 2), with
  // S = first + second + K and K the strobe spacing term of each case,
  // so the sum is one carry-save tree and a single carry-propagate add
  logic [15:0] first;
  logic [15:0] second;
  logic [18:0] constant;

  assign first = valid0 ? time0 : time1;
  assign second = valid1 ? time1 : time0;

  always_comb begin
    case ({valid1, valid0})
      2'b11: constant = 19'd1027;
      2'b10: constant = 19'd2051;
      default: constant = 19'd3;
    endcase
  end

  logic [18:0] operand_base;
  logic [18:0] operand_first;
  logic [18:0] operand_second;
  logic [18:0] sum1;
  logic [18:0] carry1;
  logic [18:0] sum2;
  logic [18:0] carry2;
  logic [17:0] value;

  assign operand_base = {base, 1'b0};
  assign operand_first = ~{3'd0, first};
  assign operand_second = ~{3'd0, second};

  assign sum1 = operand_base ^ operand_first ^ operand_second;
  assign carry1 = {(operand_base[17:0] & operand_first[17:0]) | (operand_base[17:0] & operand_second[17:0]) | (operand_first[17:0] & operand_second[17:0]), 1'b0};
  assign sum2 = sum1 ^ carry1 ^ constant;
  assign carry2 = {(sum1[17:0] & carry1[17:0]) | (sum1[17:0] & constant[17:0]) | (carry1[17:0] & constant[17:0]), 1'b0};
  assign value = 18'((sum2 + carry2) >> 1);

  // clamp to -16384 .. 8191
  logic below;
  logic above;

  assign below = value[17] & (value[16:14] != 3'b111);
  assign above = ~value[17] & (value[16:13] != 4'd0);

  assign result = below ? 15'h4000 : (above ? 15'h1FFF : value[14:0]);

endmodule
