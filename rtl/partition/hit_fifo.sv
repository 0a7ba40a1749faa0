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
  input  logic [12:0] head0_crossing,
  input  logic        head0_late,
  input  logic        head1_valid,
  input  logic [47:0] head1_data,
  input  logic [12:0] head1_crossing,
  input  logic        head1_late,
  input  logic        skid0_valid,
  input  logic [11:0] skid0_tag,
  input  logic        skid0_late,
  input  logic        skid1_valid,
  input  logic [11:0] skid1_tag,
  input  logic        skid1_late,
  input  logic        port0_valid,
  input  logic [1:0]  port0_older,
  input  logic        port0_equal,
  input  logic        port1_valid,
  input  logic [1:0]  port1_older,
  output logic        head0_write,
  output logic        head1_write,
  input  logic        read,
  output logic        nonempty,
  output logic [62:0] read_data,
  output logic        held_valid,
  output logic [11:0] held_tag
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int ENTRY_GROUPS = DEPTH / 8;

  logic [INDEX_WIDTH-1:0] write_index_q;
  logic                   write_lap_q;
  logic [INDEX_WIDTH-1:0] read_index_q;
  logic                   read_lap_q;
  logic [49:0]            entry [DEPTH];
  logic [12:0]            crossing_entry [DEPTH];
  logic                   room_one_q;
  logic                   room_two_q;
  logic [DEPTH-1:0]       below_write_q;
  logic [DEPTH-1:0]       from_read_q;

  // lap copies, one for each group of eight entries in the held search. keep
  // holds them apart, and each loads only when its lap changes, because
  // copies loaded in every cycle were merged into one register
  (* keep *) logic [ENTRY_GROUPS-1:0] write_lap_copy_q;
  (* keep *) logic [ENTRY_GROUPS-1:0] read_lap_copy_q;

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

  // next hit of each lane behind its head: the skid entry, else the word at the
  // port. with the head empty it is the port word, which is accepted at this edge
  // or, with ready low after a hold, at the next, because an empty head raises ready.
  // the port word's order against the heads comes from its lane's tag mapping
  // (port*_older against head 0 and head 1, port0_equal against head 1), which
  // already reads a late word as newer than both heads

  // next hit against the other head, lane 0 first on equal tags
  logic next0_first;
  logic next1_first;

  assign next0_first = skid0_valid ? ~skid0_late & (older(skid0_tag, head1_data[11:0]) | (skid0_tag == head1_data[11:0]))
                                   : port0_valid & (port0_older[1] | port0_equal);
  assign next1_first = skid1_valid ? ~skid1_late & older(skid1_tag, head0_data[11:0]) : port1_valid & port1_older[0];

  // a head whose own lane offers an older hit behind it is from before a BC0, because
  // a lane sends in crossing order. it leads, so that it cannot hold back the newer
  // hits of its lane while the other lane's hits pass it. a late head leads too,
  // because it takes no part in the lane order
  logic leading0;
  logic leading1;

  assign leading0 = head0_late | (skid0_valid ? ~skid0_late & older(skid0_tag, head0_data[11:0]) : port0_valid & port0_older[0]);
  assign leading1 = head1_late | (skid1_valid ? ~skid1_late & older(skid1_tag, head1_data[11:0]) : port1_valid & port1_older[1]);

  // a head may be written before the other lane's next hit
  logic head0_ahead;
  logic head1_ahead;

  assign head0_ahead = leading0 | ~next1_first;
  assign head1_ahead = leading1 | ~next0_first;

  // with both heads valid, the leading one or else the older (lane 0 on equal tags)
  // is written first, and the other follows at the same edge when it may be written
  // before the first one's next hit
  logic lane0_first;

  assign lane0_first = (leading0 != leading1) ? leading0 : ~lane1_older;

  always_comb begin
    if (head0_valid & head1_valid) begin
      head0_write = lane0_first ? room_one_q : (head0_ahead & room_two_q);
      head1_write = lane0_first ? (head1_ahead & room_two_q) : room_one_q;
    end else begin
      head0_write = head0_valid & head0_ahead & room_one_q;
      head1_write = head1_valid & head1_ahead & room_one_q;
    end
  end

  // write slots: the first goes to the write index, the second after it. the
  // words follow the order alone, so that the room flags select no word
  logic                   write_first;
  logic                   write_second;
  logic                   first_lane0;
  logic [49:0]            first_word;
  logic [49:0]            second_word;
  logic [12:0]            first_crossing;
  logic [12:0]            second_crossing;
  logic [INDEX_WIDTH-1:0] second_index;
  logic [INDEX_WIDTH:0]   write_step;

  assign write_first = head0_write | head1_write;
  assign write_second = head0_write & head1_write;
  assign first_lane0 = head0_valid & (~head1_valid | lane0_first);
  assign first_word = first_lane0 ? {head0_late, 1'b0, head0_data} : {head1_late, 1'b1, head1_data};
  assign second_word = lane0_first ? {head1_late, 1'b1, head1_data} : {head0_late, 1'b0, head0_data};
  assign first_crossing = first_lane0 ? head0_crossing : head1_crossing;
  assign second_crossing = lane0_first ? head1_crossing : head0_crossing;
  assign second_index = (write_index_q == INDEX_WIDTH'(DEPTH - 1)) ? '0 : write_index_q + 1'b1;
  assign write_step = {1'b0, write_index_q} + {{(INDEX_WIDTH - 1){1'b0}}, write_second, write_first & ~write_second};

  logic [INDEX_WIDTH-1:0] write_index_next;

  assign write_index_next = (write_step >= (INDEX_WIDTH + 1)'(DEPTH)) ? INDEX_WIDTH'(write_step - (INDEX_WIDTH + 1)'(DEPTH))
                                                                      : INDEX_WIDTH'(write_step);

  // write pointer, with its lap copies and the mask of the entries below it
  always_ff @(posedge clk_bx or negedge rst_either_n) begin
    if (!rst_either_n) begin
      write_index_q <= '0;
      write_lap_q <= 1'b0;
      write_lap_copy_q <= '0;
      below_write_q <= '0;
    end else if (write_first) begin
      write_index_q <= write_index_next;
      if (write_step >= (INDEX_WIDTH + 1)'(DEPTH)) begin
        write_lap_q <= ~write_lap_q;
        write_lap_copy_q <= {ENTRY_GROUPS{~write_lap_q}};
      end
      for (int i = 0; i < DEPTH; i++) begin
        below_write_q[i] <= INDEX_WIDTH'(i) < write_index_next;
      end
    end
  end

  // entries, each behind its own bx clock gate. the crossing numbers are kept
  // apart from the words, because only the words and the read multiplexer fit
  // in the partition's north band
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        select_first;
    logic        entry_write;
    logic        entry_clock;
    logic [49:0] word_q;
    logic [12:0] crossing_q;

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
        crossing_q <= '0;
      end else begin
        word_q <= select_first ? first_word : second_word;
        crossing_q <= select_first ? first_crossing : second_crossing;
      end
    end

    assign entry[i] = word_q;
    assign crossing_entry[i] = crossing_q;
  end

  // read side
  logic [INDEX_WIDTH-1:0] read_index_next;
  logic                   read_lap_next;

  // a one-hot copy of the read index selects the word, so that the index
  // itself drives only the pointer compares. The copy follows the index in
  // every cycle without a read, which also realigns it after either reset,
  // so that it needs no load on the shared reset net.
  logic [DEPTH-1:0] read_select_q;

  assign nonempty = (write_index_q != read_index_q) | (write_lap_q != read_lap_q);

  always_comb begin
    read_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      read_data = read_data | ({crossing_entry[i], entry[i]} & {63{read_select_q[i]}});
    end
  end

  // held entry for the progress monitor: the first that is not late at or
  // after the read index, so that a late head hides no hit behind it. the
  // search has its own select and stays off the read multiplexer
  localparam int SEARCH_GROUPS = 2 * ENTRY_GROUPS;

  if (DEPTH % 8 != 0) begin : g_depth_check
    $error("hit_fifo: DEPTH must be a multiple of 8");
  end

  logic [ENTRY_GROUPS-1:0] laps_differ;
  logic [DEPTH-1:0]        not_late;
  logic [2*DEPTH-1:0]      search;
  logic [2*DEPTH-1:0]      search_first;

  assign laps_differ = write_lap_copy_q ^ read_lap_copy_q;

  // the lower half holds the entries from the read index to the end while the
  // write index is a lap ahead, the upper half every stored entry. the upper
  // half repeats the lower one on purpose, so that a wrapped FIFO whose entries
  // to the end are all late takes the same gates as one without the wrap
  for (genvar i = 0; i < DEPTH; i++) begin : g_search_entry
    assign not_late[i] = ~entry[i][49];
    assign search[i] = not_late[i] & laps_differ[i/8] & from_read_q[i];
    assign search[DEPTH+i] = not_late[i] & ((from_read_q[i] & below_write_q[i]) | (laps_differ[i/8] & (from_read_q[i] | below_write_q[i])));
  end

  // first set bit by groups of eight: the first group that holds one, and the
  // first bit inside each group. keep holds the two levels apart, because the
  // mapper otherwise chains them
  (* keep *) logic [SEARCH_GROUPS-1:0] group_any;
  (* keep *) logic [SEARCH_GROUPS-1:0] group_first;
  (* keep *) logic [2*DEPTH-1:0]       in_group_first;

  for (genvar g = 0; g < SEARCH_GROUPS; g++) begin : g_search_group
    assign group_any[g] = |search[8*g +: 8];

    if (g == 0) begin : g_lead
      assign group_first[g] = group_any[g];
    end else begin : g_rest
      assign group_first[g] = group_any[g] & ~|group_any[g-1:0];
    end

    for (genvar k = 0; k < 8; k++) begin : g_bit
      if (k == 0) begin : g_lead
        assign in_group_first[8*g] = search[8*g];
      end else begin : g_rest
        assign in_group_first[8*g+k] = search[8*g+k] & ~|search[8*g +: k];
      end
      assign search_first[8*g+k] = in_group_first[8*g+k] & group_first[g];
    end
  end

  // fold the halves
  (* keep *) logic [DEPTH-1:0] held_select;

  assign held_select = search_first[DEPTH-1:0] | search_first[2*DEPTH-1:DEPTH];
  assign held_valid = |group_any[SEARCH_GROUPS-1:ENTRY_GROUPS];

  // tag and-or by groups of eight
  (* keep *) logic [11:0] group_tag [ENTRY_GROUPS];

  for (genvar g = 0; g < ENTRY_GROUPS; g++) begin : g_tag_group
    always_comb begin
      group_tag[g] = '0;
      for (int i = 8 * g; i < 8 * g + 8; i++) begin
        group_tag[g] = group_tag[g] | (entry[i][11:0] & {12{held_select[i]}});
      end
    end
  end

  always_comb begin
    held_tag = '0;
    for (int g = 0; g < ENTRY_GROUPS; g++) begin
      held_tag = held_tag | group_tag[g];
    end
  end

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

  always_ff @(posedge clk_core or negedge rst_bx_n) begin
    if (!rst_bx_n) begin
      read_select_q <= DEPTH'(1);
    end else if (read) begin
      read_select_q <= {read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]};
    end else begin
      read_select_q <= DEPTH'(1) << read_index_q;
    end
  end

  // free space for the next bx edge, registered on the core side. The
  // core edge before a bx edge sees the write pointer of that bx edge and
  // the read pointer after its own read, so the flags are exact when used.
  // The regional gate is open from the core edge after a lane accepts a
  // hit, so the flags are always fresh at the first write. The occupancy
  // is taken before this cycle's read, and the read only selects between
  // the flags, so that the read decision stays off the subtraction.
  logic [INDEX_WIDTH:0] occupancy;
  logic                 full;
  logic                 nearly_full;

  always_comb begin
    if (write_lap_q == read_lap_q) begin
      occupancy = {1'b0, write_index_q} - {1'b0, read_index_q};
    end else begin
      occupancy = (INDEX_WIDTH + 1)'(DEPTH) + {1'b0, write_index_q} - {1'b0, read_index_q};
    end
  end

  assign full = occupancy == (INDEX_WIDTH + 1)'(DEPTH);
  assign nearly_full = occupancy == (INDEX_WIDTH + 1)'(DEPTH - 1);

  always_ff @(posedge clk_core or negedge rst_either_n) begin
    if (!rst_either_n) begin
      read_index_q <= '0;
      read_lap_q <= 1'b0;
      read_lap_copy_q <= '0;
      from_read_q <= '1;
      room_one_q <= 1'b1;
      room_two_q <= 1'b1;
    end else begin
      read_index_q <= read_index_next;
      read_lap_q <= read_lap_next;
      if (read_lap_next != read_lap_q) begin
        read_lap_copy_q <= {ENTRY_GROUPS{read_lap_next}};
      end
      for (int i = 0; i < DEPTH; i++) begin
        from_read_q[i] <= INDEX_WIDTH'(i) >= read_index_next;
      end
      room_one_q <= ~full | read;
      room_two_q <= ~full & (~nearly_full | read);
    end
  end

endmodule
