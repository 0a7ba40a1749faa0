module progress_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  stream_valid,
  input  logic [11:0] stream_tag [8],
  input  logic [3:0]  lane_valid,
  input  logic [11:0] lane_tag [4],
  input  logic        reciprocal_pending,
  output logic [11:0] oldest,
  output logic        oldest_valid,
  output logic        busy
);

  // a is older than b by 12-bit modular compare
  function automatic logic older(input logic [11:0] a, input logic [11:0] b);
    return 12'(a - b) >= 12'd2048;
  endfunction

  // oldest of the stream, stage 0 being the output register, the FIFO head
  // stage 7. In crossing order the first valid stage holds the oldest
  // sequence number, but after a bx reset hits of the old count stand ahead
  // of hits of the new one, and a hit of crossing 0 behind them must still
  // hold the progress (design review R85). The stages' tags are therefore
  // registered as they stand, and the second register stage takes the
  // oldest of them by a tree of modular compares, so that no compare
  // follows the FIFO's read multiplexer or the output buffer's head select
  // in one cycle (r25 read -0.982 ns there, r26 -0.235 ns after the route
  // stage's repair).
  logic head_valid;

  assign head_valid = |stream_valid;

  // oldest of the lane input registers: the pairs (0, 1) and (2, 3) and then
  // the two winners, with all six compares made side by side so that only
  // the selections follow them
  logic older01;
  logic older23;
  logic older02;
  logic older03;
  logic older12;
  logic older13;

  assign older01 = older(lane_tag[0], lane_tag[1]);
  assign older23 = older(lane_tag[2], lane_tag[3]);
  assign older02 = older(lane_tag[0], lane_tag[2]);
  assign older03 = older(lane_tag[0], lane_tag[3]);
  assign older12 = older(lane_tag[1], lane_tag[2]);
  assign older13 = older(lane_tag[1], lane_tag[3]);

  logic        pair0_valid;
  logic        pair0_first;
  logic        pair1_valid;
  logic        pair1_first;
  logic        pairs_older;
  logic        lanes_valid;
  logic [11:0] lanes_tag;

  assign pair0_valid = lane_valid[0] | lane_valid[1];
  assign pair0_first = lane_valid[0] & (~lane_valid[1] | older01);
  assign pair1_valid = lane_valid[2] | lane_valid[3];
  assign pair1_first = lane_valid[2] & (~lane_valid[3] | older23);

  always_comb begin
    case ({pair0_first, pair1_first})
      2'b11: pairs_older = older02;
      2'b10: pairs_older = older03;
      2'b01: pairs_older = older12;
      default: pairs_older = older13;
    endcase
  end

  assign lanes_valid = pair0_valid | pair1_valid;

  always_comb begin
    if (pair0_valid & (~pair1_valid | pairs_older)) begin
      lanes_tag = pair0_first ? lane_tag[0] : lane_tag[1];
    end else begin
      lanes_tag = pair1_first ? lane_tag[2] : lane_tag[3];
    end
  end

  // two register stages, all snapshots taken at one edge
  logic [7:0]  stream_valid_q;
  logic [11:0] stream_tag_q [8];
  logic        lanes_valid_q;
  logic [11:0] lanes_tag_q;
  logic        oldest_valid_q;
  logic [11:0] oldest_q;
  logic        busy_q;

  // oldest of the registered stages and the lanes by a tree of modular
  // compares: four pairs, two quads, the stream, then the lanes
  logic [3:0]  pair_valid;
  logic [11:0] pair_tag [4];
  logic [1:0]  quad_valid;
  logic [11:0] quad_tag [2];
  logic        all_valid;
  logic [11:0] all_tag;

  for (genvar i = 0; i < 4; i++) begin : g_pair
    assign pair_valid[i] = stream_valid_q[2*i] | stream_valid_q[2*i+1];
    assign pair_tag[i] = (stream_valid_q[2*i] & (~stream_valid_q[2*i+1] | ~older(stream_tag_q[2*i+1], stream_tag_q[2*i])))
                         ? stream_tag_q[2*i] : stream_tag_q[2*i+1];
  end

  for (genvar i = 0; i < 2; i++) begin : g_quad
    assign quad_valid[i] = pair_valid[2*i] | pair_valid[2*i+1];
    assign quad_tag[i] = (pair_valid[2*i] & (~pair_valid[2*i+1] | ~older(pair_tag[2*i+1], pair_tag[2*i])))
                         ? pair_tag[2*i] : pair_tag[2*i+1];
  end

  assign all_valid = quad_valid[0] | quad_valid[1];
  assign all_tag = (quad_valid[0] & (~quad_valid[1] | ~older(quad_tag[1], quad_tag[0]))) ? quad_tag[0] : quad_tag[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_valid_q <= '0;
      for (int i = 0; i < 8; i++) begin
        stream_tag_q[i] <= '0;
      end
      lanes_valid_q <= 1'b0;
      lanes_tag_q <= '0;
      oldest_valid_q <= 1'b0;
      oldest_q <= '0;
      busy_q <= 1'b0;
    end else begin
      stream_valid_q <= stream_valid;
      for (int i = 0; i < 8; i++) begin
        stream_tag_q[i] <= stream_tag[i];
      end
      lanes_valid_q <= lanes_valid;
      lanes_tag_q <= lanes_tag;
      oldest_valid_q <= all_valid | lanes_valid_q;
      oldest_q <= (all_valid & (~lanes_valid_q | older(all_tag, lanes_tag_q))) ? all_tag : lanes_tag_q;
      busy_q <= head_valid | lanes_valid | (|stream_valid_q) | lanes_valid_q | reciprocal_pending;
    end
  end

  assign oldest = oldest_q;
  assign oldest_valid = oldest_valid_q;
  assign busy = busy_q;

endmodule
