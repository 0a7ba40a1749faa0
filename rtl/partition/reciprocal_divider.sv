module reciprocal_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] length,
  input  logic        length_change,
  output logic [15:0] reciprocal,
  output logic        pending
);

  // 2^26 / length, one quotient bit per cycle. The remainder starts at
  // 2^26 / 2^16 = 1024, below any length, so only 16 quotient bits remain.
  localparam logic [15:0] REMAINDER_START = 16'd1024;

  logic [15:0] divisor_q;
  logic [15:0] remainder_q;
  logic [14:0] quotient_q;
  logic [3:0]  step_q;
  logic [15:0] reciprocal_q;
  logic        changed_q;
  logic        settled_q;

  logic [16:0] trial;
  logic [15:0] difference;
  logic        fits;

  assign trial = {remainder_q, 1'b0};
  assign difference = trial[15:0] - divisor_q;
  assign fits = trial >= {1'b0, divisor_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor_q <= 16'd6400;
      remainder_q <= REMAINDER_START;
      quotient_q <= '0;
      step_q <= '0;
      reciprocal_q <= 16'd10485;
    end else if (step_q == 4'd15) begin
      reciprocal_q <= {quotient_q, fits};
      divisor_q <= length;
      remainder_q <= REMAINDER_START;
      quotient_q <= '0;
      step_q <= '0;
    end else begin
      remainder_q <= fits ? difference : trial[15:0];
      quotient_q <= {quotient_q[13:0], fits};
      step_q <= step_q + 1'b1;
    end
  end

  // the partition stays awake until the reciprocal belongs to the current
  // length, so a hit after an idle time never meets a stale one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      changed_q <= 1'b0;
      settled_q <= 1'b1;
    end else if (step_q == 4'd15) begin
      changed_q <= length_change;
      settled_q <= ~changed_q & ~length_change;
    end else begin
      changed_q <= changed_q | length_change;
      if (length_change) begin
        settled_q <= 1'b0;
      end
    end
  end

  assign reciprocal = reciprocal_q;
  assign pending = ~settled_q;

endmodule
