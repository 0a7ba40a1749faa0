module output_buffer #(
  parameter int DEPTH = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_either_n,
  input  logic        in_valid,
  input  logic [47:0] in_data,
  input  logic [12:0] in_crossing,
  input  logic        in_late,
  output logic        out_valid,
  output logic [47:0] out_data,
  output logic [12:0] out_crossing,
  output logic        out_late,
  input  logic        out_ready,
  output logic        transfer,
  output logic        buffer_nonempty,
  output logic        held_valid,
  output logic [11:0] held_tag
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);

  logic [INDEX_WIDTH-1:0] write_index_q;
  logic [INDEX_WIDTH-1:0] read_index_q;
  logic [INDEX_WIDTH:0]   count_q;
  logic [61:0]            entry_q [DEPTH];
  logic                   out_valid_q;
  logic [61:0]            out_word_q;

  logic        out_load;
  logic        nonempty;
  logic        take;
  logic        bypass;
  logic        store;
  logic [61:0] in_word;
  logic [61:0] head_word;

  assign nonempty = count_q != '0;
  assign out_load = ~out_valid_q | out_ready;
  assign take = out_load & nonempty;
  assign bypass = out_load & ~nonempty & in_valid;
  assign store = in_valid & ~bypass;
  assign in_word = {in_crossing, in_late, in_data};
  assign head_word = entry_q[read_index_q];

  // pointers and valid bits are cleared by either reset, the words only
  // by the core reset
  always_ff @(posedge clk or negedge rst_either_n) begin
    if (!rst_either_n) begin
      write_index_q <= '0;
      read_index_q <= '0;
      count_q <= '0;
    end else begin
      if (store) begin
        write_index_q <= (write_index_q == INDEX_WIDTH'(DEPTH - 1)) ? '0 : write_index_q + 1'b1;
      end
      if (take) begin
        read_index_q <= (read_index_q == INDEX_WIDTH'(DEPTH - 1)) ? '0 : read_index_q + 1'b1;
      end
      if (store & ~take) begin
        count_q <= count_q + 1'b1;
      end else if (take & ~store) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  // every incoming hit is written at the write index, which is free when
  // it bypasses, so that out_ready reaches only the pointers and not the
  // entry enables
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q[i] <= '0;
      end else if (in_valid & (write_index_q == INDEX_WIDTH'(i))) begin
        entry_q[i] <= in_word;
      end
    end
  end

  // held entry for the progress monitor: the first that is not late at or
  // after the read index, so that a late head hides no hit behind it
  logic [DEPTH-1:0]   at_or_after_read;
  logic [DEPTH-1:0]   stored;
  logic [DEPTH-1:0]   candidate;
  logic [2*DEPTH-1:0] search;
  logic [2*DEPTH-1:0] search_first;
  logic [DEPTH-1:0]   held_select;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      at_or_after_read[i] = INDEX_WIDTH'(i) >= read_index_q;
      if (count_q == (INDEX_WIDTH + 1)'(DEPTH)) begin
        stored[i] = 1'b1;
      end else if (write_index_q >= read_index_q) begin
        stored[i] = at_or_after_read[i] & (INDEX_WIDTH'(i) < write_index_q);
      end else begin
        stored[i] = at_or_after_read[i] | (INDEX_WIDTH'(i) < write_index_q);
      end
      candidate[i] = stored[i] & ~entry_q[i][48];
    end
  end

  assign search = {candidate & ~at_or_after_read, candidate & at_or_after_read};

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 2 * DEPTH; i++) begin
      search_first[i] = search[i] & ~seen;
      seen = seen | search[i];
    end
  end

  assign held_select = search_first[DEPTH-1:0] | search_first[2*DEPTH-1:DEPTH];
  assign held_valid = |candidate;

  always_comb begin
    held_tag = '0;
    for (int i = 0; i < DEPTH; i++) begin
      held_tag = held_tag | (entry_q[i][47:36] & {12{held_select[i]}});
    end
  end

  // registered output stage
  always_ff @(posedge clk or negedge rst_either_n) begin
    if (!rst_either_n) begin
      out_valid_q <= 1'b0;
    end else if (out_load) begin
      out_valid_q <= nonempty | in_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_word_q <= '0;
    end else if (out_load) begin
      if (nonempty) begin
        out_word_q <= head_word;
      end else if (in_valid) begin
        out_word_q <= in_word;
      end
    end
  end

  assign out_valid = out_valid_q;
  assign out_data = out_word_q[47:0];
  assign out_late = out_word_q[48];
  assign out_crossing = out_word_q[61:49];
  assign transfer = out_valid_q & out_ready;
  assign buffer_nonempty = nonempty;

endmodule
