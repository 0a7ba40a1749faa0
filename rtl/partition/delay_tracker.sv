module delay_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] time0,
  input  logic [15:0] time1,
  input  logic        update,
  input  logic [3:0]  shift,
  input  logic        length_write,
  input  logic [15:0] length_data,
  output logic [15:0] length,
  output logic        length_change
);

  localparam logic [23:0] LENGTH_MINIMUM = 24'h080000;
  localparam logic [23:0] LENGTH_RESET = 24'h190000;

  function automatic logic [14:0] low_mask(input logic [3:0] bits);
    return 15'((16'd1 << bits) - 16'd1);
  endfunction

  // right shift with the widest step first, so that the amount bit with the
  // most loads meets the fewest logic levels behind it
  function automatic logic [24:0] shift_right(input logic [24:0] value, input logic [3:0] amount, input logic fill);
    logic [24:0] result;
    result = value;
    if (amount[3]) begin
      result = {{8{fill}}, result[24:8]};
    end
    if (amount[2]) begin
      result = {{4{fill}}, result[24:4]};
    end
    if (amount[1]) begin
      result = {{2{fill}}, result[24:2]};
    end
    if (amount[0]) begin
      result = {fill, result[24:1]};
    end
    return result;
  endfunction

  // step preparation: floor((target - lq) / 2^n) is split into
  // (target >>> n) - (lq >> n) - borrow, where borrow compares the
  // bits shifted out, so only the lq terms stay in the loop
  logic [16:0] difference;
  logic [14:0] remainder;

  assign difference = {1'b0, time1} - {1'b0, time0};
  assign remainder = {difference[6:0], 8'd0} & low_mask(shift);

  logic        update_q;
  logic        length_write_q;
  logic [14:0] mask_q;
  logic [16:0] difference_q;
  logic [14:0] remainder_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_q <= 1'b0;
      length_write_q <= 1'b0;
      mask_q <= '0;
      difference_q <= '0;
      remainder_q <= '0;
    end else begin
      update_q <= update;
      length_write_q <= length_write;
      mask_q <= low_mask(shift);
      difference_q <= difference;
      remainder_q <= remainder;
    end
  end

  // running length update
  logic [23:0]        lq_q;
  logic signed [24:0] target;
  logic [24:0]        step;
  logic [23:0]        lq_shifted;
  logic               borrow;
  logic [24:0]        operand_lq;
  logic [24:0]        operand_shifted;
  logic [24:0]        operand_step;
  logic [24:0]        partial_sum;
  logic [24:0]        partial_carry;
  logic [24:0]        total;
  logic [23:0]        clamped;
  logic [15:0]        written;

  assign target = {difference_q, 8'd0};

  // Each byte of both shifters takes the shift amount from a kept copy of
  // its own, because one register with some fifty loads puts a chain of
  // buffers into the loop.
  for (genvar b = 0; b < 3; b++) begin : g_byte
    (* keep *) logic [3:0] lq_shift_q;
    (* keep *) logic [3:0] step_shift_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lq_shift_q <= '0;
        step_shift_q <= '0;
      end else begin
        lq_shift_q <= shift;
        step_shift_q <= shift;
      end
    end

    assign lq_shifted[8*b +: 8] = 8'(shift_right({1'b0, lq_q}, lq_shift_q, 1'b0) >> (8 * b));
    assign step[8*b +: 8] = 8'(shift_right(target, step_shift_q, target[24]) >> (8 * b));
  end

  assign step[24] = difference_q[16];

  assign borrow = remainder_q < (lq_q[14:0] & mask_q);

  assign operand_lq = {1'b0, lq_q};
  assign operand_shifted = ~{1'b0, lq_shifted};
  assign operand_step = step;
  assign partial_sum = operand_lq ^ operand_shifted ^ operand_step;
  assign partial_carry = {((operand_lq[23:0] & operand_shifted[23:0]) | (operand_lq[23:0] & operand_step[23:0]) | (operand_shifted[23:0] & operand_step[23:0])), 1'b0};

  prefix_adder #(
    .WIDTH (25)
  ) u_adder (
    .a        (partial_sum),
    .b        (partial_carry),
    .carry_in (~borrow),
    .sum      (total)
  );

  // the new value lies between the old one and 256 (t1 - t0), so it can
  // fall below the lower bound but never pass 65535 x 256 + 255
  logic below;

  assign below = total[24] | (total[23:19] == 5'd0);
  assign clamped = below ? LENGTH_MINIMUM : total[23:0];

  assign written = (length_data < 16'd2048) ? 16'd2048 : length_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lq_q <= LENGTH_RESET;
    end else if (length_write_q) begin
      lq_q <= {written, 8'd0};
    end else if (update_q) begin
      lq_q <= clamped;
    end
  end

  assign length = lq_q[23:8];

  // The divider restarts only when the integer length moves, so an unchanged L
  // does not keep the partition's gate open. The move is seen one cycle after
  // the new length is registered, from a copy of the old one, because the
  // compare behind the adder and clamp missed setup by 0.4 ns after routing.
  logic [15:0] length_seen_q;
  logic        length_written_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length_seen_q <= LENGTH_RESET[23:8];
      length_written_q <= 1'b0;
    end else begin
      length_seen_q <= lq_q[23:8];
      length_written_q <= length_write_q;
    end
  end

  assign length_change = length_written_q | (length_seen_q != lq_q[23:8]);

endmodule
