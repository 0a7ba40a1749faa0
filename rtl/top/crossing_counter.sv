module crossing_counter (
  input  logic        clk_bx,
  input  logic        rst_bx_n,
  input  logic        rst_bx_next_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        bc0,
  output logic [11:0] crossing,
  output logic [11:0] crossing_next,
  output logic        restarted,
  output logic        restarted_next,
  output logic [11:0] sequence_number,
  output logic [11:0] sequence_number_next,
  output logic [11:0] base,
  output logic [11:0] base_next,
  output logic [11:0] previous,
  output logic [11:0] previous_next,
  output logic [12:0] restart_count,
  output logic [12:0] restart_count_next,
  output logic [11:0] previous2,
  output logic [11:0] previous2_next,
  output logic [12:0] restart_count2,
  output logic [12:0] restart_count2_next,
  output logic        bx_edge_next
);

  logic [11:0] crossing_q;
  logic        restarted_q;
  logic [11:0] sequence_number_q;
  logic [11:0] base_q;
  logic [11:0] previous_q;
  logic [12:0] restart_count_q;
  logic [11:0] previous2_q;
  logic [12:0] restart_count2_q;

  // the sequence runs through a BC0. a BC0 restarts the counter and moves the base to
  // the sequence number of the new crossing 0, keeping the bases and lengths of the two
  // counts before. a bx reset stands for a BC0 after a full count that began at 0
  always_ff @(posedge clk_bx or negedge rst_bx_n) begin
    if (!rst_bx_n) begin
      crossing_q <= '0;
      restarted_q <= 1'b1;
      sequence_number_q <= '0;
      base_q <= '0;
      previous_q <= '0;
      restart_count_q <= 13'd4096;
      previous2_q <= '0;
      restart_count2_q <= '0;
    end else begin
      crossing_q <= crossing_next;
      sequence_number_q <= sequence_number_next;
      base_q <= base_next;
      previous_q <= previous_next;
      restart_count_q <= restart_count_next;
      previous2_q <= previous2_next;
      restart_count2_q <= restart_count2_next;
      restarted_q <= restarted_next;
    end
  end

  assign crossing = crossing_q;
  assign restarted = restarted_q;
  assign sequence_number = sequence_number_q;
  assign base = base_q;
  assign previous = previous_q;
  assign restart_count = restart_count_q;
  assign previous2 = previous2_q;
  assign restart_count2 = restart_count2_q;

  // values after the next bx edge. the counter stays at 0 through the edge at which
  // the bx reset ends, so a reset now or at that edge gives 0. a count that passed 4095
  // counts as 4096 long
  logic        resetting;
  logic [12:0] count_length;

  assign resetting = ~rst_bx_n | ~rst_bx_next_n;
  assign count_length = restarted_q ? {1'b0, crossing_q} + 13'd1 : 13'd4096;

  assign crossing_next = (bc0 | resetting) ? 12'd0 : crossing_q + 12'd1;
  assign sequence_number_next = resetting ? 12'd0 : sequence_number_q + 12'd1;
  assign base_next = resetting ? 12'd0 : bc0 ? sequence_number_q + 12'd1 : base_q;
  assign previous_next = resetting ? 12'd0 : bc0 ? base_q : previous_q;
  assign restart_count_next = resetting ? 13'd4096 : bc0 ? count_length : restart_count_q;
  assign previous2_next = resetting ? 12'd0 : bc0 ? previous_q : previous2_q;
  assign restart_count2_next = resetting ? 13'd0 : bc0 ? restart_count_q : restart_count2_q;

  // set by every restart and cleared by the wrap from 4095, so that tags above the
  // counter are known to be from before a restart even when it came late in the count
  assign restarted_next = bc0 | resetting | (restarted_q & ~&crossing_q);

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
