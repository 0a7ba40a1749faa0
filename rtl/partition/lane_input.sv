module lane_input (
  input  logic        clk_bx,
  input  logic        rst_bx_n,
  input  logic        rst_either_n,
  input  logic [47:0] lane_data,
  input  logic [12:0] lane_crossing,
  input  logic        lane_late,
  input  logic        lane_valid,
  input  logic        lane_allow,
  output logic        lane_ready,
  output logic        accept,
  input  logic        head_write,
  output logic        head_valid,
  output logic [47:0] head_data,
  output logic [12:0] head_crossing,
  output logic        head_late,
  output logic        skid_valid,
  output logic [11:0] skid_tag,
  output logic        skid_late
);

  logic        ready_q;
  logic        head_valid_q;
  logic [47:0] head_data_q;
  logic [12:0] head_crossing_q;
  logic        head_late_q;
  logic        skid_valid_q;
  logic [47:0] skid_data_q;
  logic [12:0] skid_crossing_q;
  logic        skid_late_q;
  logic        head_free;

  assign accept = lane_valid & ready_q;
  assign head_free = ~head_valid_q | head_write;

  // ready falls after an edge at which the head was held, so the
  // skid entry takes the one word that the registered ready lets in
  always_ff @(posedge clk_bx or negedge rst_either_n) begin
    if (!rst_either_n) begin
      ready_q <= 1'b0;
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      ready_q <= head_free & lane_allow;
      head_valid_q <= head_free ? (skid_valid_q | accept) : 1'b1;
      skid_valid_q <= ~head_free & (skid_valid_q | accept);
    end
  end

  always_ff @(posedge clk_bx or negedge rst_bx_n) begin
    if (!rst_bx_n) begin
      head_data_q <= '0;
      head_crossing_q <= '0;
      head_late_q <= 1'b0;
      skid_data_q <= '0;
      skid_crossing_q <= '0;
      skid_late_q <= 1'b0;
    end else begin
      if (head_free & skid_valid_q) begin
        head_data_q <= skid_data_q;
        head_crossing_q <= skid_crossing_q;
        head_late_q <= skid_late_q;
      end else if (head_free & accept) begin
        head_data_q <= lane_data;
        head_crossing_q <= lane_crossing;
        head_late_q <= lane_late;
      end
      if (~head_free & accept) begin
        skid_data_q <= lane_data;
        skid_crossing_q <= lane_crossing;
        skid_late_q <= lane_late;
      end
    end
  end

  assign lane_ready = ready_q;
  assign head_valid = head_valid_q;
  assign head_data = head_data_q;
  assign head_crossing = head_crossing_q;
  assign head_late = head_late_q;
  assign skid_valid = skid_valid_q;
  assign skid_tag = skid_data_q[11:0];
  assign skid_late = skid_late_q;

endmodule
