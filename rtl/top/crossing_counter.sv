module crossing_counter (
  input  logic        clk_bx,
  input  logic        rst_bx_n,
  input  logic        rst_bx_next_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic [11:0] sequence_number,
  output logic [11:0] sequence_number_next,
  output logic        bx_edge_next
);

  logic [11:0] sequence_number_q;

  // the sequence runs through every BC0, which only the partitions' copies of the
  // count see. it stays at 0 through the edge at which the bx reset ends, so a reset
  // now or at that edge gives 0
  logic resetting;

  assign resetting = ~rst_bx_n | ~rst_bx_next_n;
  assign sequence_number_next = resetting ? 12'd0 : sequence_number_q + 12'd1;

  always_ff @(posedge clk_bx or negedge rst_bx_n) begin
    if (!rst_bx_n) begin
      sequence_number_q <= '0;
    end else begin
      sequence_number_q <= sequence_number_next;
    end
  end

  assign sequence_number = sequence_number_q;

  // core phase, one-hot, with bit 0 set in the core cycle that starts at a bx edge. the
  // core reset ends at a bx edge, so the phase starts in step with clk_bx
  logic [2:0] phase_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phase_q <= 3'b001;
    end else begin
      phase_q <= {phase_q[1:0], phase_q[2]};
    end
  end

  assign bx_edge_next = phase_q[2];

endmodule
