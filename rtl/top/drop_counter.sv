module drop_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [1:0]  increment,
  output logic [15:0] count
);

  logic [15:0] count_q;
  logic [16:0] sum;

  assign sum = {1'b0, count_q} + {15'd0, increment};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
    end else if (clear) begin
      count_q <= '0;
    end else if (sum[16]) begin
      count_q <= '1;
    end else begin
      count_q <= sum[15:0];
    end
  end

  assign count = count_q;

endmodule
