module crossing_copy (
  input  logic        clk_bx,
  input  logic        rst_bx_n,
  input  logic        bc0,
  input  logic        sequence_wrap,
  output logic [11:0] crossing,
  output logic [11:0] sequence_number,
  output logic        restarted,
  output logic [11:0] base,
  output logic [11:0] restart_crossing,
  output logic [11:0] previous,
  output logic [12:0] restart_count,
  output logic [11:0] previous2,
  output logic [12:0] restart_count2
);

  logic [11:0] crossing_q;
  logic        restarted_q;
  logic [11:0] sequence_q;
  logic [11:0] base_q;
  logic [11:0] restart_crossing_q;
  logic [11:0] previous_q;
  logic [12:0] restart_count_q;
  logic [11:0] previous2_q;
  logic [12:0] restart_count2_q;
  logic [11:0] sequence_next;
  logic [12:0] count_length;

  // the top's counter registers as they stand after each bx edge. the sequence
  // follows the top's wrap, so a copy that went astray agrees again within one
  // pass of the sequence and three BC0s. the top's counter also clears at the
  // edge before its reset asserts, which these registers take from the reset
  // itself right after that edge
  assign sequence_next = sequence_wrap ? 12'd0 : sequence_q + 12'd1;
  assign count_length = restarted_q ? {1'b0, crossing_q} + 13'd1 : 13'd4096;

  always_ff @(posedge clk_bx or negedge rst_bx_n) begin
    if (!rst_bx_n) begin
      crossing_q <= '0;
      restarted_q <= 1'b1;
      sequence_q <= '0;
      base_q <= '0;
      restart_crossing_q <= 12'd4095;
      previous_q <= '0;
      restart_count_q <= 13'd4096;
      previous2_q <= '0;
      restart_count2_q <= '0;
    end else begin
      crossing_q <= bc0 ? 12'd0 : crossing_q + 12'd1;
      restarted_q <= bc0 | (restarted_q & ~&crossing_q);
      sequence_q <= sequence_next;
      if (bc0) begin
        base_q <= sequence_next;
        restart_crossing_q <= crossing_q;
        previous_q <= base_q;
        restart_count_q <= count_length;
        previous2_q <= previous_q;
        restart_count2_q <= restart_count_q;
      end
    end
  end

  assign crossing = crossing_q;
  assign sequence_number = sequence_q;
  assign restarted = restarted_q;
  assign base = base_q;
  assign restart_crossing = restart_crossing_q;
  assign previous = previous_q;
  assign restart_count = restart_count_q;
  assign previous2 = previous2_q;
  assign restart_count2 = restart_count2_q;

endmodule
