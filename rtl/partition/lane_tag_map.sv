module lane_tag_map (
  input  logic        clk_bx,
  input  logic        rst_bx_n,
  input  logic [47:0] lane_data,
  input  logic        lane_valid,
  input  logic        lane_ready,
  input  logic        bc0,
  input  logic [11:0] crossing,
  input  logic        restarted,
  input  logic [11:0] base,
  input  logic [11:0] previous,
  input  logic [12:0] restart_count,
  input  logic [11:0] previous2,
  input  logic [12:0] restart_count2,
  input  logic [11:0] head_tags [2],
  output logic [47:0] partition_data,
  output logic        late,
  output logic [1:0]  older_than_head,
  output logic [1:0]  equal_to_head
);

  // latest crossing with the tag's number that has begun: the count whose base
  // stands in B (this count, or its previous pass through 4096), in P, in P2, or
  // none known (3)
  localparam logic [1:0] NO_COUNT = 2'd3;

  logic [11:0] tag;
  logic [1:0]  count_now;

  assign tag = lane_data[11:0];

  always_comb begin
    if (tag <= crossing) begin
      count_now = 2'd0;
    end else if (restarted & ({1'b0, tag} < restart_count)) begin
      count_now = 2'd1;
    end else if (restarted & ({1'b0, tag} < restart_count2)) begin
      count_now = 2'd2;
    end else if (restarted) begin
      count_now = NO_COUNT;
    end else begin
      count_now = 2'd0;
    end
  end

  // a word that waits at the port keeps the count of the first edge at which it was
  // offered, because a BC0 at a short count can give its tag a later crossing. each
  // BC0 while it waits moves that count's base one register on
  logic       waiting_q;
  logic [1:0] waiting_count_q;
  logic [1:0] count_kept;
  logic [1:0] count_moved;

  assign count_kept = waiting_q ? waiting_count_q : count_now;
  assign count_moved = (bc0 && count_kept != NO_COUNT) ? count_kept + 2'd1 : count_kept;

  always_ff @(posedge clk_bx or negedge rst_bx_n) begin
    if (!rst_bx_n) begin
      waiting_q <= 1'b0;
      waiting_count_q <= '0;
    end else begin
      waiting_q <= lane_valid & ~lane_ready;
      waiting_count_q <= count_moved;
    end
  end

  // sequence number, with the three sums formed beside the count decision
  logic [11:0] sum_base;
  logic [11:0] sum_previous;
  logic [11:0] sum_previous2;
  logic [11:0] sequence_number;

  assign sum_base = base + tag;
  assign sum_previous = previous + tag;
  assign sum_previous2 = previous2 + tag;

  always_comb begin
    case (count_kept)
      2'd1: sequence_number = sum_previous;
      2'd2: sequence_number = sum_previous2;
      default: sequence_number = sum_base;
    endcase
  end

  assign partition_data = {lane_data[47:12], sequence_number};
  assign late = count_kept == NO_COUNT;

  // order of s against the two lane heads. each base's distance to a head comes
  // from registers, so the tag meets it in one sum and the sum that forms s stays
  // out of the lane ordering's path. a word in no known count reads as newer than
  // both heads and unequal to them, so that it neither holds nor reorders a lane
  for (genvar head = 0; head < 2; head++) begin : g_head
    logic [11:0] from_base;
    logic [11:0] from_previous;
    logic [11:0] from_previous2;
    logic [11:0] difference;

    assign from_base = tag + 12'(base - head_tags[head]);
    assign from_previous = tag + 12'(previous - head_tags[head]);
    assign from_previous2 = tag + 12'(previous2 - head_tags[head]);

    always_comb begin
      case (count_kept)
        2'd1: difference = from_previous;
        2'd2: difference = from_previous2;
        NO_COUNT: difference = 12'd1;
        default: difference = from_base;
      endcase
    end

    assign older_than_head[head] = difference[11];
    assign equal_to_head[head] = difference == 12'd0;
  end

endmodule
