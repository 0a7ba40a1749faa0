module hit_fifo #(
  parameter int DEPTH = 16
) (
  input  logic        clk_bx,
  input  logic        clk_core,
  input  logic        rst_bx_n,
  input  logic        rst_either_n,
  input  logic        scan_en,
  input  logic        head0_valid,
  input  logic [47:0] head0_data,
  input  logic        head1_valid,
  input  logic [47:0] head1_data,
  input  logic        skid0_valid,
  input  logic [11:0] skid0_tag,
  input  logic        skid1_valid,
  input  logic [11:0] skid1_tag,
  input  logic        port0_valid,
  input  logic [11:0] port0_tag,
  input  logic        port1_valid,
  input  logic [11:0] port1_tag,
  output logic        head0_write,
  output logic        head1_write,
  input  logic        read,
  output logic        nonempty,
  output logic [48:0] read_data
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);

  logic [INDEX_WIDTH-1:0] write_index_q;
  logic                   write_lap_q;
  logic [INDEX_WIDTH-1:0] read_index_q;
  logic                   read_lap_q;
  logic [48:0]            entry [DEPTH];
  logic                   room_one_q;
  logic                   room_two_q;

  // tag order between the two lane heads
  logic [11:0] tag_difference;
  logic        tags_equal;
  logic        lane0_older;
  logic        lane1_older;

  assign tag_difference = head0_data[11:0] - head1_data[11:0];
  assign tags_equal = tag_difference == 12'd0;
  assign lane0_older = tag_difference[11];
  assign lane1_older = ~lane0_older & ~tags_equal;

  function automatic logic older(input logic [11:0] first, input logic [11:0] second);
    return 12'(first - second) >= 12'd2048;
  endfunction

  // a hit offered at the port of a lane with an empty head register also counts, so
  // the other head waits for it. it is accepted at this edge or, with ready low after
  // a hold, at the next, because an empty head raises ready
  logic port0_first;
  logic port1_first;

  assign port0_first = port0_valid & (older(port0_tag, head1_data[11:0]) | (port0_tag == head1_data[11:0]));
  assign port1_first = port1_valid & older(port1_tag, head0_data[11:0]);

  // a head whose own lane offers an older hit behind it is from before a BC0, because
  // a lane sends in crossing order. it goes first, so that it cannot hold back the
  // newer hits of its lane while the other lane's hits pass it
  logic [11:0] next0_tag;
  logic [11:0] next1_tag;
  logic        overdue0;
  logic        overdue1;

  assign next0_tag = skid0_valid ? skid0_tag : port0_tag;
  assign next1_tag = skid1_valid ? skid1_tag : port1_tag;
  assign overdue0 = (skid0_valid | port0_valid) & older(next0_tag, head0_data[11:0]);
  assign overdue1 = (skid1_valid | port1_valid) & older(next1_tag, head1_data[11:0]);

  always_comb begin
    if (head0_valid & head1_valid & (overdue0 != overdue1)) begin
      head0_write = overdue0 & room_one_q;
      head1_write = overdue1 & room_one_q;
    end else if (head0_valid & head1_valid) begin
      head0_write = (lane0_older | tags_equal) & room_one_q;
      head1_write = lane1_older ? room_one_q : (tags_equal & room_two_q);
    end else begin
      head0_write = head0_valid & (overdue0 | ~port1_first) & room_one_q;
      head1_write = head1_valid & (overdue1 | ~port0_first) & room_one_q;
    end
  end

  // write slots: the first goes to the write index, the second after it
  logic                   write_first;
  logic                   write_second;
  logic [48:0]            first_word;
  logic [48:0]            second_word;
  logic [INDEX_WIDTH-1:0] second_index;
  logic [INDEX_WIDTH:0]   write_step;

  assign write_first = head0_write | head1_write;
  assign write_second = head0_write & head1_write;
  assign first_word = head0_write ? {1'b0, head0_data} : {1'b1, head1_data};
  assign second_word = {1'b1, head1_data};
  assign second_index = (write_index_q == INDEX_WIDTH'(DEPTH - 1)) ? '0 : write_index_q + 1'b1;
  assign write_step = {1'b0, write_index_q} + {{(INDEX_WIDTH - 1){1'b0}}, write_second, write_first & ~write_second};

  always_ff @(posedge clk_bx or negedge rst_either_n) begin
    if (!rst_either_n) begin
      write_index_q <= '0;
      write_lap_q <= 1'b0;
    end else if (write_first) begin
      if (write_step >= (INDEX_WIDTH + 1)'(DEPTH)) begin
        write_index_q <= INDEX_WIDTH'(write_step - (INDEX_WIDTH + 1)'(DEPTH));
        write_lap_q <= ~write_lap_q;
      end else begin
        write_index_q <= INDEX_WIDTH'(write_step);
      end
    end
  end

  // entries, each behind its own bx clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        select_first;
    logic        entry_write;
    logic        entry_clock;
    logic [48:0] word_q;

    assign select_first = write_index_q == INDEX_WIDTH'(i);
    assign entry_write = (write_first & select_first) | (write_second & (second_index == INDEX_WIDTH'(i)));

    clock_gate u_gate (
      .clk         (clk_bx),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_bx_n) begin
      if (!rst_bx_n) begin
        word_q <= '0;
      end else begin
        word_q <= select_first ? first_word : second_word;
      end
    end

    assign entry[i] = word_q;
  end

  // read side
  logic [INDEX_WIDTH-1:0] read_index_next;
  logic                   read_lap_next;

  assign nonempty = (write_index_q != read_index_q) | (write_lap_q != read_lap_q);
  assign read_data = entry[read_index_q];

  always_comb begin
    read_index_next = read_index_q;
    read_lap_next = read_lap_q;
    if (read) begin
      if (read_index_q == INDEX_WIDTH'(DEPTH - 1)) begin
        read_index_next = '0;
        read_lap_next = ~read_lap_q;
      end else begin
        read_index_next = read_index_q + 1'b1;
      end
    end
  end

  // free space for the next bx edge, registered on the core side. The
  // core edge before a bx edge sees the write pointer of that bx edge and
  // the read pointer after its own read, so the flags are exact when used.
  // The regional gate is open from the core edge after a lane accepts a
  // hit, so the flags are always fresh at the first write.
  logic [INDEX_WIDTH:0] occupancy;

  always_comb begin
    if (write_lap_q == read_lap_next) begin
      occupancy = {1'b0, write_index_q} - {1'b0, read_index_next};
    end else begin
      occupancy = (INDEX_WIDTH + 1)'(DEPTH) + {1'b0, write_index_q} - {1'b0, read_index_next};
    end
  end

  always_ff @(posedge clk_core or negedge rst_either_n) begin
    if (!rst_either_n) begin
      read_index_q <= '0;
      read_lap_q <= 1'b0;
      room_one_q <= 1'b1;
      room_two_q <= 1'b1;
    end else begin
      read_index_q <= read_index_next;
      read_lap_q <= read_lap_next;
      room_one_q <= occupancy <= (INDEX_WIDTH + 1)'(DEPTH - 1);
      room_two_q <= occupancy <= (INDEX_WIDTH + 1)'(DEPTH - 2);
    end
  end

endmodule
