module miter #(
  parameter int DEPTH = 32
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
  input  logic        read
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);

  logic        old_head0_write;
  logic        old_head1_write;
  logic        old_nonempty;
  logic [62:0] old_read_data;
  logic        old_held_valid;
  logic [11:0] old_held_tag;
  logic        new_head0_write;
  logic        new_head1_write;
  logic        new_nonempty;
  logic [62:0] new_read_data;
  logic        new_held_valid;
  logic [11:0] new_held_tag;

  hit_fifo_old #(.DEPTH (DEPTH)) u_old (
    .clk_bx, .clk_core, .rst_bx_n, .rst_either_n, .scan_en,
    .head0_valid, .head0_data, .head0_crossing, .head0_late, .head1_valid, .head1_data, .head1_crossing, .head1_late,
    .skid0_valid, .skid0_tag, .skid0_late, .skid1_valid, .skid1_tag, .skid1_late,
    .port0_valid, .port0_older, .port0_equal, .port1_valid, .port1_older, .read,
    .head0_write (old_head0_write), .head1_write (old_head1_write), .nonempty (old_nonempty),
    .read_data (old_read_data), .held_valid (old_held_valid), .held_tag (old_held_tag)
  );

  hit_fifo #(.DEPTH (DEPTH)) u_new (
    .clk_bx, .clk_core, .rst_bx_n, .rst_either_n, .scan_en,
    .head0_valid, .head0_data, .head0_crossing, .head0_late, .head1_valid, .head1_data, .head1_crossing, .head1_late,
    .skid0_valid, .skid0_tag, .skid0_late, .skid1_valid, .skid1_tag, .skid1_late,
    .port0_valid, .port0_older, .port0_equal, .port1_valid, .port1_older, .read,
    .head0_write (new_head0_write), .head1_write (new_head1_write), .nonempty (new_nonempty),
    .read_data (new_read_data), .held_valid (new_held_valid), .held_tag (new_held_tag)
  );

  // both clocks are free inputs under multiclock, so the proof holds for any
  // order of bx and core edges, the partition's aligned 3:1 among them.
  // both designs start in reset with the bx clock low, so that the entry
  // gates' latches take the same enable before its first edge
  logic started = 1'b0;

  always_ff @(posedge clk_core) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_bx_n);
      assume (!rst_either_n);
      assume (!clk_bx);
    end
  end

  // outputs in every step
  always_comb begin
    assert (old_head0_write == new_head0_write);
    assert (old_head1_write == new_head1_write);
    assert (old_nonempty == new_nonempty);
    assert (old_read_data == new_read_data);
    assert (old_held_valid == new_held_valid);
    assert (old_held_tag == new_held_tag);
  end

`ifdef STATE
  // matched state, as the induction invariant
  always_comb begin
    if (started) begin
      assert (u_old.write_index_q == u_new.write_index_q);
      assert (u_old.write_lap_q == u_new.write_lap_q);
      assert (u_old.read_index_q == u_new.read_index_q);
      assert (u_old.read_lap_q == u_new.read_lap_q);
      assert (u_old.read_select_q == u_new.read_select_q);
      assert (u_old.room_one_q == u_new.room_one_q);
      assert (u_old.room_two_q == u_new.room_two_q);
    end
  end

  // entries and their gated clocks, whose equality also matches the latches
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_comb begin
      if (started) begin
        assert (u_old.entry[i] == {u_new.crossing_entry[i], u_new.entry[i]});
        assert (u_old.g_entry[i].entry_clock == u_new.g_entry[i].entry_clock);
      end
    end
  end
`endif

`ifdef MASKS
  // the new lap copies and pointer masks against the pointers they copy
  always_comb begin
    if (started) begin
      assert (u_new.write_lap_copy_q == {(DEPTH/8){u_new.write_lap_q}});
      assert (u_new.read_lap_copy_q == {(DEPTH/8){u_new.read_lap_q}});
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_mask
    always_comb begin
      if (started) begin
        assert (u_new.below_write_q[i] == (INDEX_WIDTH'(i) < u_new.write_index_q));
        assert (u_new.from_read_q[i] == (INDEX_WIDTH'(i) >= u_new.read_index_q));
      end
    end
  end
`endif

endmodule
