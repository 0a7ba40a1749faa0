`timescale 1ns / 1ps

module ishim_hf_tb;

  import hit_model_pkg::*;
  import uplink_model_pkg::*;

  localparam logic [6:0] CODES [16] = '{7'd0, 7'd3, 7'd9, 7'd17, 7'd26, 7'd33, 7'd45, 7'd51,
                                         7'd64, 7'd70, 7'd82, 7'd96, 7'd101, 7'd113, 7'd120, 7'd127};
  localparam logic [8:0] TOTS [16] = '{9'd0, 9'd5, 9'd17, 9'd40, 9'd63, 9'd90, 9'd128, 9'd150,
                                       9'd200, 9'd255, 9'd256, 9'd300, 9'd377, 9'd420, 9'd480, 9'd511};

  // the upper walk values push times below zero, and the last one below the clamp
  localparam logic [15:0] WALKS [16] = '{16'd0, 16'd61, 16'd122, 16'd243, 16'd485, 16'd702, 16'd907, 16'd1200,
                                         16'd1503, 16'd1806, 16'd2109, 16'd2400, 16'd4205, 16'd6503, 16'd9001, 16'd24000};
  localparam logic [15:0] PHASES [4] = '{16'd4096, 16'd4000, 16'd4200, 16'd3900};
  localparam int ORBIT = 3564;
  localparam int LOW_COUNT = 1000;
  localparam int UPLINK_RATE_GOAL = 1950;
  localparam int LATENCY_EDGES = 24;
  localparam int LIMIT_CROSSINGS = 3000;

  // ports
  logic clk_core = 0;
  logic clk_bx = 0;
  // The resets fall at time 0 and the clocks start 1 ps later, so that the
  // asynchronous resets act before the first clock edge, as an asserted
  // reset acts by its level from power-up. A reset held at 0 from the
  // start has no falling edge in simulation, and registers that power up
  // at 1 (sign-off's gate-level runs from ones and from random values)
  // would keep their value until a clock edge.
  logic rst_core_n = 1;
  logic rst_bx_n = 1;
  initial begin
    rst_core_n = 0;
    rst_bx_n = 0;
  end
  logic [47:0] mx_data [LANES];
  logic [LANES-1:0] mx_valid = '0;
  wire [LANES-1:0] mx_ready;
  logic [15:0] dl_data = '0;
  wire [47:0] ul_data [2];
  wire [1:0] ul_valid;
  logic [1:0] ul_ready = '0;
  wire [15:0] st_data;
  wire st_valid;
  wire [7:0] scan_out;

  ishim_hf dut (
    .clk_core (clk_core),
    .clk_bx (clk_bx),
    .rst_core_n (rst_core_n),
    .rst_bx_n (rst_bx_n),
    .mx0_data (mx_data[0]),
    .mx1_data (mx_data[1]),
    .mx2_data (mx_data[2]),
    .mx3_data (mx_data[3]),
    .mx4_data (mx_data[4]),
    .mx5_data (mx_data[5]),
    .mx6_data (mx_data[6]),
    .mx7_data (mx_data[7]),
    .mx0_valid (mx_valid[0]),
    .mx1_valid (mx_valid[1]),
    .mx2_valid (mx_valid[2]),
    .mx3_valid (mx_valid[3]),
    .mx4_valid (mx_valid[4]),
    .mx5_valid (mx_valid[5]),
    .mx6_valid (mx_valid[6]),
    .mx7_valid (mx_valid[7]),
    .mx0_ready (mx_ready[0]),
    .mx1_ready (mx_ready[1]),
    .mx2_ready (mx_ready[2]),
    .mx3_ready (mx_ready[3]),
    .mx4_ready (mx_ready[4]),
    .mx5_ready (mx_ready[5]),
    .mx6_ready (mx_ready[6]),
    .mx7_ready (mx_ready[7]),
    .dl_data (dl_data),
    .ul0_data (ul_data[0]),
    .ul1_data (ul_data[1]),
    .ul0_valid (ul_valid[0]),
    .ul1_valid (ul_valid[1]),
    .ul0_ready (ul_ready[0]),
    .ul1_ready (ul_ready[1]),
    .st_data (st_data),
    .st_valid (st_valid),
    .scan_en (1'b0),
    .scan_mode (1'b0),
    .scan_in (8'h00),
    .scan_out (scan_out)
  );

  typedef enum int {TIME_ANY, TIME_NO_REBIN, TIME_REBIN} time_choice_t;

  class lane_entry;
    logic [47:0] word;
    int epoch;
    longint tag_serial;
    bit age_checked;
    bit edge_checked;
    time_choice_t choice;
    longint offer_edge;
    longint accept_edge;
    bit offered;
    logic [11:0] number;
    longint number_serial;
    logic [11:0] previous_crossing;
    int count_index;
    bit marked;
  endclass

  class packet;
    logic [15:0] words [$];
    bit reply_expected;
    bit replied;
    logic [15:0] reply;
  endclass

  crossing_counter counter = new();
  uplink_scoreboard scoreboard = new(counter);

  string test_name;
  real period_ns = 8.333;
  int phase = 0;
  longint bx_edge = 0;
  longint core_edge = 0;

  // stimulus settings, changed by the runs between edges
  int lane_rate [LANES];
  int lane_every [LANES];
  int lane_depth [LANES];
  int lane_extra [LANES];
  int ready_percent [2];
  int nostrobe_percent = 2;
  int single_percent = 10;
  bit age_check = 0;
  bit measuring = 0;
  time_choice_t extra_choice = TIME_NO_REBIN;
  time_choice_t extra_choices [LANES][$];
  logic [LANES-1:0] rotation = '0;
  bit rebin_first_crossing = 0;

  // matrix and downlink state
  lane_entry lane_queue [LANES][$];
  logic [LANES-1:0] next_valid = '0;
  logic [47:0] next_data [LANES];
  longint last_accept_edge [LANES];
  longint first_accept_edge [LANES];
  logic [15:0] downlink_words [$];
  packet downlink_owners [$];
  int downlink_positions [$];
  logic [15:0] wire_word = '0;
  packet wire_owner = null;
  int wire_position = 0;
  packet replies [$];
  longint reply_edges [$];
  logic [3:0] close_register = 4'd2;
  int reset_edges = 0;
  bit bx_reset_seen = 0;

  // uplink state
  longint serial_now = 0;
  int epoch_now = 0;
  logic [1:0] ready_next = '0;
  bit [1:0] held = '0;
  logic [47:0] held_data [2];
  bit core_reset_quiet = 0;
  int core_reset_edges = 0;
  longint last_delivery_core_edge = 0;
  longint measured_words = 0;
  longint measured_cycles = 0;
  bit st_judged = 0;

  // BC0 record; settled hits were taken four or more bx edges before it
  longint bc0_serial = 0;
  int bc0_count = 0;
  int inside_at_bc0 [LANES];
  int settled_at_bc0 [LANES];
  int inside_at_first_bc0 [LANES];
  int settled_at_first_bc0 [LANES];
  bit [LANES-1:0] held_at_bc0 = '0;
  int later_crossing = 0;
  longint bc0_edges [$];
  int inside_across_three = 0;
  int high_tags_at_bc0 = 0;
  longint bc0_header_edge = 0;
  longint bx_reset_edge = 0;

  // words whose held sequence number differs from the one the registers give at the accepting edge
  int held_renamed = 0;

  // words marked late at their first offer and taken
  int marked_taken = 0;

  // words that waited at their ports through three BC0s
  int waited_past_counts = 0;

  // Core edges of the transfers, counted from the bx edge that ends the
  // crossing that each hit leaves in. core_count is written only with
  // nonblocking assignments at core edges and crossing_end only at bx
  // edges, so a read at either edge sees the count before the edge,
  // whichever clock's block runs first. crossing_end keeps the last 4,096
  // crossings, each beside its key of epoch and serial.
  bit edge_check = 0;
  longint core_count = 0;
  longint crossing_end [4096];
  longint crossing_key [4096] = '{default: -1};
  longint end_key = 0;
  longint edge_hits = 0;
  longint edge_late_hits = 0;
  int edge_latest = 0;
  int transfer_edges [$];

  // hits whose time moved them otherwise than planned
  int choice_missed = 0;

  // hits with a strobe taken on each uplink lane outside a reset
  int taken [2] = '{0, 0};

  // clocks
  initial begin
    real high_ns;
    real low_ns;

    void'($value$plusargs("period_ns=%f", period_ns));
    scoreboard.core_period_ns = period_ns;
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = $rtoi(period_ns * 1000.0 + 0.5) / 1000.0 - high_ns;
    #0.001;
    forever begin
      clk_core = 1;
      if (phase == 0)
        clk_bx = 1;
      #(high_ns);
      clk_core = 0;
      if (phase == 1)
        clk_bx = 0;
      #(low_ns);
      phase = phase == 2 ? 0 : phase + 1;
    end
  end

  // watchdog
  initial begin
    #(2_500_000);
    fail($sformatf("watchdog: run %s did not finish", test_name));
    $display("BENCH FAIL");
    $finish;
  end

  function automatic lane_entry make_hit(int lane, time_choice_t choice);
    lane_entry entry;
    logic [6:0] row;
    logic [3:0] column;
    logic [8:0] tot;
    logic [6:0] code0;
    logic [6:0] code1;
    logic valid0;
    logic valid1;
    int pattern;
    int partition;
    partition_model model;

    entry = new();
    partition = lane / 2;
    model = scoreboard.history[partition].live;
    for (int attempt = 0; attempt < 400; attempt++) begin
      row = 7'($urandom_range(7));
      column = 4'($urandom_range(15));
      tot = TOTS[$urandom_range(15)];
      code0 = CODES[$urandom_range(15)];
      code1 = code0;
      valid0 = 1;
      valid1 = 1;
      pattern = $urandom_range(99);
      if (pattern < nostrobe_percent) begin
        valid0 = 0;
        valid1 = 0;
        code1 = 7'($urandom_range(127));
      end else if (pattern < nostrobe_percent + single_percent / 2) begin
        valid1 = 0;
        code1 = 7'($urandom_range(127));
      end else if (pattern < nostrobe_percent + single_percent) begin
        valid0 = 0;
        code0 = 7'($urandom_range(127));
      end
      entry.word = make_lane_word(counter.value, row, column, tot, code0, code1, valid0, valid1);
      if (choice == TIME_ANY)
        break;
      if ((valid0 || valid1)
          && (out_time(model.convert(entry.word, lane % 2, model.reciprocal())) < 0) == (choice == TIME_REBIN))
        break;
    end
    entry.epoch = counter.epoch;
    entry.tag_serial = counter.serial;
    entry.age_checked = age_check && close_delay(close_register) == 2;
    entry.edge_checked = edge_check;
    entry.choice = choice;
    entry.offer_edge = 0;
    entry.accept_edge = 0;
    entry.offered = 0;
    return entry;
  endfunction

  function automatic void apply_packet(packet owner, longint edge_value);
    logic [3:0] opcode;
    logic [3:0] target;

    opcode = owner.words[0][15:12];
    target = owner.words[0][11:8];
    if (opcode != OP_REG_WRITE && opcode != OP_MEM_WRITE)
      return;
    if (target == TARGET_TOP && opcode == OP_REG_WRITE) begin
      case (owner.words[1][7:0])
        REG_CLOSE: close_register = owner.words[2][3:0];
        REG_LATE0: scoreboard.clear_counter(0, edge_value);
        REG_LATE1: scoreboard.clear_counter(1, edge_value);
        REG_FULL0: scoreboard.clear_counter(2, edge_value);
        REG_FULL1: scoreboard.clear_counter(3, edge_value);
        default: ;
      endcase
      return;
    end
    for (int p = 0; p < PARTITIONS; p++)
      if (target == p || target == TARGET_ALL) begin
        scoreboard.history[p].apply_packet(owner.words, edge_value);
        if (opcode == OP_REG_WRITE && owner.words[1][7:0] == REG_NOSTROBE)
          scoreboard.nostrobe[p] = 0;
      end
  endfunction

  // bx edge: matrix lanes, downlink, replies and the crossing counter
  always @(posedge clk_bx) begin
    bit reset_low;
    bit first_reset_edge;
    bit reply_due;
    bit bc0_header;
    restart_t restart;
    lane_entry entry;

    bx_edge++;
    reset_low = !rst_core_n || !rst_bx_n;
    first_reset_edge = reset_low && reset_edges == 0;

    // no transfer while a reset is asserted, from the edge after the one that takes it
    if (reset_low && !first_reset_edge)
      for (int l = 0; l < LANES; l++)
        if (mx_ready[l])
          fail($sformatf("mx%0d_ready is 1 during a reset", l));

    // register replies, judged once a bx reset has been taken
    reply_due = reply_edges.size() > 0 && reply_edges[0] == bx_edge;
    if (bx_reset_seen && !reset_low && st_valid !== reply_due)
      fail($sformatf("st_valid is %b at bx edge %0d, expected %b", st_valid, bx_edge, reply_due));
    if (reply_due) begin
      replies[0].reply = st_data;
      replies[0].replied = 1;
      void'(replies.pop_front());
      void'(reply_edges.pop_front());
    end

    // lane tag mapping, by the registers before the first edge that offers the word
    for (int l = 0; l < LANES; l++)
      if (mx_valid[l] && lane_queue[l].size() > 0) begin
        entry = lane_queue[l][0];
        if (!entry.offered) begin
          entry.offered = 1;
          entry.offer_edge = bx_edge;
          entry.number = counter.lane_sequence(lane_tag(entry.word));
          entry.number_serial = counter.serial_of(entry.number);
          entry.previous_crossing = counter.crossing_of(entry.number - 12'd1);
          entry.count_index = counter.lane_count(lane_tag(entry.word));
          entry.marked = entry.count_index > 2;
        end
        if (mx_ready[l] && entry.number != counter.lane_sequence(lane_tag(entry.word)))
          held_renamed++;
      end

    // crossing counter
    bc0_header = wire_owner != null && wire_position == 1 && wire_word[15:12] == OP_BC0 && !reset_low;
    if (bc0_header)
      bc0_header_edge = bx_edge;
    restart = counter.step(rst_bx_n, bc0_header);
    serial_now <= counter.serial;
    epoch_now <= counter.epoch;
    if (!counter.in_reset) begin
      end_key = (longint'(counter.epoch) << 32) + counter.serial - 1;
      crossing_end[12'(end_key)] <= core_count;
      crossing_key[12'(end_key)] <= end_key;
    end
    if (restart == RESTART_BX_RESET) begin
      scoreboard.new_epoch();
      bx_reset_edge = bx_edge;
    end
    if (restart != RESTART_NONE)
      scoreboard.follow_restart();
    if (restart == RESTART_BC0) begin
      bc0_serial = counter.serial;
      bc0_count++;
      inside_at_first_bc0 = inside_at_bc0;
      settled_at_first_bc0 = settled_at_bc0;
      for (int l = 0; l < LANES; l++) begin
        inside_at_bc0[l] = 0;
        settled_at_bc0[l] = 0;
      end
      inside_across_three = 0;
      high_tags_at_bc0 = 0;
      foreach (scoreboard.hits[i])
        if (scoreboard.pending(scoreboard.hits[i]) && scoreboard.hits[i].epoch == counter.epoch) begin
          inside_at_bc0[scoreboard.hits[i].lane]++;
          if (bx_edge - scoreboard.hits[i].accept_edge >= 4)
            settled_at_bc0[scoreboard.hits[i].lane]++;
          if (bc0_edges.size() == 2 && scoreboard.hits[i].accept_edge <= bc0_edges[0])
            inside_across_three++;
          if (lane_tag(scoreboard.hits[i].lane_word) >= 12'd4090)
            high_tags_at_bc0++;
        end
      held_at_bc0 = mx_valid & ~mx_ready;

      // a waiting word keeps the sequence number and mark of its first offer
      for (int l = 0; l < LANES; l++)
        if (held_at_bc0[l] && lane_queue[l].size() > 0 && lane_queue[l][0].offered) begin
          lane_queue[l][0].count_index++;
          if (lane_queue[l][0].count_index == 3)
            waited_past_counts++;
        end
      bc0_edges.push_back(bx_edge);
      if (bc0_edges.size() > 2)
        void'(bc0_edges.pop_front());
    end

    // lane transfers
    for (int l = 0; l < LANES; l++)
      if (mx_valid[l] && mx_ready[l]) begin
        hit_record hit;

        entry = lane_queue[l].pop_front();
        if (entry.epoch == counter.epoch && entry.number_serial != entry.tag_serial)
          later_crossing++;
        hit = scoreboard.accept(l, entry.word, bx_edge, entry.epoch, entry.number_serial, entry.number,
                                entry.previous_crossing, reset_low, entry.marked || entry.epoch != counter.epoch,
                                entry.age_checked);
        hit.late_required = !reset_low && entry.marked;
        hit.edge_checked = entry.edge_checked && !reset_low;
        entry.accept_edge = bx_edge;
        if (entry.choice != TIME_ANY && !hit.dropped && !hit.discarded
            && hit.candidate_rebinned[0] != (entry.choice == TIME_REBIN))
          choice_missed++;
        if (!reset_low && !hit.dropped)
          taken[uplink_of_lane(l)]++;
        if (entry.marked)
          marked_taken++;
        last_accept_edge[l] = bx_edge;
        if (first_accept_edge[l] == 0)
          first_accept_edge[l] = bx_edge;
      end

    // resets
    if (restart == RESTART_BX_RESET)
      for (int l = 0; l < LANES; l++)
        lane_queue[l].delete();
    if (first_reset_edge && !rst_core_n) begin
      for (int p = 0; p < PARTITIONS; p++)
        scoreboard.history[p].core_reset(bx_edge);
      scoreboard.core_reset_registers(bx_edge);
    end
    if (first_reset_edge && !rst_bx_n)
      close_register = 4'd2;

    // packets
    if (wire_owner != null && !reset_low) begin
      if (wire_position == 2 && wire_owner.reply_expected) begin
        replies.push_back(wire_owner);
        reply_edges.push_back(bx_edge + 7);
      end
      if (wire_position == wire_owner.words.size())
        apply_packet(wire_owner, bx_edge);
    end

    // new hits; in rotation every lane sends in three of four crossings
    for (int l = 0; l < LANES; l++) begin
      repeat (lane_extra[l]) begin
        time_choice_t choice;

        choice = extra_choices[l].size() > 0 ? extra_choices[l].pop_front() : extra_choice;
        lane_queue[l].push_back(make_hit(l, choice));
      end
      lane_extra[l] = 0;
    end
    for (int l = 0; l < LANES; l++)
      if (lane_queue[l].size() < lane_depth[l]) begin
        if ((lane_every[l] > 0 && bx_edge % lane_every[l] == 0)
            || (lane_every[l] == 0 && lane_rate[l] > 0 && $urandom_range(99) < lane_rate[l])
            || (rotation[l] && counter.serial % 4 != l % 4))
          lane_queue[l].push_back(make_hit(l, rebin_first_crossing && counter.value == 0 ? TIME_REBIN : TIME_ANY));
      end

    for (int l = 0; l < LANES; l++) begin
      next_valid[l] = lane_queue[l].size() > 0;
      next_data[l] = next_valid[l] ? lane_queue[l][0].word : 48'h0;
    end
    reset_edges = reset_low ? reset_edges + 1 : 0;
    if (!rst_bx_n)
      bx_reset_seen = 1;
  end

  always @(negedge clk_bx) begin
    for (int l = 0; l < LANES; l++) begin
      mx_valid[l] <= next_valid[l];
      mx_data[l] <= next_data[l];
    end

    if (downlink_words.size() > 0) begin
      wire_word = downlink_words.pop_front();
      wire_owner = downlink_owners.pop_front();
      wire_position = downlink_positions.pop_front();
    end else begin
      wire_word = 16'h0000;
      wire_owner = null;
      wire_position = 0;
    end
    dl_data <= wire_word;
  end

  // core edge: uplink lanes
  always @(posedge clk_core) begin
    core_edge++;
    core_count <= core_count + 1;

    // ages are read with Q as it stands after this edge
    for (int u = 0; u < 2; u++)
      if (ul_valid[u] && ul_ready[u]) begin
        scoreboard.deliver(u, ul_data[u], serial_now + (phase == 0 ? 1 : 0), epoch_now);
        if (scoreboard.last_hit != null && scoreboard.last_hit.edge_checked
            && scoreboard.last_hit.epoch == epoch_now)
          count_transfer_edge();
        last_delivery_core_edge = core_edge;
        if (measuring)
          measured_words++;
      end

    // a word is held unchanged until it is taken, and either reset empties the uplink queue
    for (int u = 0; u < 2; u++) begin
      if (held[u] && !core_reset_quiet && rst_core_n && !counter.in_reset
          && (ul_valid[u] !== 1'b1 || ul_data[u] !== held_data[u]))
        fail($sformatf("ul%0d dropped or changed a word before it was taken", u));
      held[u] = ul_valid[u] && !ul_ready[u];
      held_data[u] = ul_data[u];
    end

    // the queue clears at the first core edge after the bx edge that takes
    // the reset, so ul*_valid is 0 from the edge after that one
    if (core_reset_quiet)
      core_reset_edges++;
    if (core_reset_quiet && core_reset_edges >= 2 && !rst_core_n)
      for (int u = 0; u < 2; u++)
        if (ul_valid[u] !== 1'b0)
          fail($sformatf("ul%0d_valid is %b during the core reset", u, ul_valid[u]));
    // The clocks start high, so time zero is no bx edge and no reset is taken
    // there. ul*_valid is judged from the core edge after the one that takes it.
    if (!rst_core_n && phase == 0 && $realtime > 0 && !core_reset_quiet) begin
      scoreboard.core_reset();
      core_reset_quiet = 1;
      core_reset_edges = 0;
    end
    if (rst_core_n)
      core_reset_quiet = 0;

    if (measuring)
      measured_cycles++;

    // st_data is 0 whenever st_valid is 0, judged from the core edge after a bx reset was taken
    if (st_judged && st_valid !== 1'b1 && st_data !== 16'h0000)
      fail($sformatf("st_data is %h while st_valid is %b", st_data, st_valid));
    st_judged = bx_reset_seen;

    for (int u = 0; u < 2; u++)
      ready_next[u] = ready_percent[u] >= 100 ? 1'b1
                      : ready_percent[u] <= 0 ? 1'b0 : 1'($urandom_range(99) < ready_percent[u]);
  end

  always @(negedge clk_core)
    ul_ready <= ready_next;

  function automatic void count_transfer_edge();
    longint key;
    int transfer_edge;

    key = (longint'(scoreboard.last_hit.epoch) << 32) + scoreboard.last_serial;
    if (crossing_key[12'(key)] != key) begin
      fail($sformatf("no end is recorded for the crossing of serial %0d", scoreboard.last_serial));
      return;
    end
    transfer_edge = int'(core_count - crossing_end[12'(key)]);
    transfer_edges.push_back(transfer_edge);
    edge_hits++;
    if (transfer_edge > LATENCY_EDGES)
      edge_late_hits++;
    if (transfer_edge > edge_latest)
      edge_latest = transfer_edge;
  endfunction

  task automatic clear_edges();
    edge_hits = 0;
    edge_late_hits = 0;
    edge_latest = 0;
    transfer_edges.delete();
  endtask

  // waits
  task automatic wait_bx(int count);
    repeat (count) @(negedge clk_bx);
  endtask

  task automatic wait_core(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // downlink packets
  function automatic packet send(logic [15:0] words [$]);
    packet owner;
    logic [3:0] opcode;
    logic [3:0] target;

    owner = new();
    owner.words = words;
    opcode = words[0][15:12];
    target = words[0][11:8];
    owner.reply_expected = opcode == OP_REG_READ && (target < 4 || target == TARGET_TOP);
    downlink_words.push_back(SYNC_WORD);
    downlink_owners.push_back(null);
    downlink_positions.push_back(0);
    foreach (words[i]) begin
      downlink_words.push_back(words[i]);
      downlink_owners.push_back(owner);
      downlink_positions.push_back(i + 1);
    end
    return owner;
  endfunction

  function automatic void reg_write(logic [3:0] target, logic [7:0] address, logic [15:0] data);
    void'(send('{make_header(OP_REG_WRITE, target, 4'd0), {8'd0, address}, data}));
  endfunction

  function automatic void mem_write(logic [3:0] target, logic [3:0] memory, logic [15:0] address,
                                    logic [63:0] data);
    void'(send('{make_header(OP_MEM_WRITE, target, memory), address, data[15:0], data[31:16], data[47:32],
                 data[63:48]}));
  endfunction

  function automatic void send_bc0();
    void'(send('{make_header(OP_BC0, 4'd0, 4'd0)}));
  endfunction

  function automatic void send_idle(int words);
    repeat (words) begin
      downlink_words.push_back(16'h0000);
      downlink_owners.push_back(null);
      downlink_positions.push_back(0);
    end
  endfunction

  task automatic wait_downlink_idle();
    while (downlink_words.size() > 0)
      wait_bx(1);
    wait_bx(4);
  endtask

  task automatic read_register(logic [3:0] target, logic [7:0] address, output logic [15:0] value);
    packet owner;

    owner = send('{make_header(OP_REG_READ, target, 4'd0), {8'd0, address}});
    for (int i = 0; i < 200 && !owner.replied; i++)
      wait_bx(1);
    if (!owner.replied)
      fail($sformatf("no reply to a read of target %0d address %0d", target, address));
    value = owner.reply;
  endtask

  task automatic check_register(logic [3:0] target, logic [7:0] address, logic [15:0] expected);
    logic [15:0] value;

    read_register(target, address, value);
    if (value !== expected)
      fail($sformatf("register read of target %0d address %0d gave %0d, expected %0d", target, address,
                     value, expected));
  endtask

  // configuration content
  function automatic logic [15:0] bin_value(int variant, int strobe, logic [6:0] code);
    int base;

    base = variant == 0 ? 100 + 37 * code : 260 + 29 * code;
    return 16'(base + (strobe == 1 ? 6400 : 0));
  endfunction

  function automatic logic [63:0] offset_word(int variant, int column);
    logic [63:0] word;

    for (int row = 0; row < 8; row++)
      word[8 * row +: 8] = 8'((variant * 91 + column * 37 + row * 11 + 5) % 128);
    return word;
  endfunction

  function automatic void load_bin_tables(logic [3:0] target, int variant);
    foreach (CODES[i]) begin
      mem_write(target, MEM_BIN0, {9'd0, CODES[i]}, {48'd0, bin_value(variant, 0, CODES[i])});
      mem_write(target, MEM_BIN1, {9'd0, CODES[i]}, {48'd0, bin_value(variant, 1, CODES[i])});
    end
  endfunction

  // random table words, strobe 1 about one length after strobe 0
  function automatic void load_random_tables(int length_value);
    int spread;
    int highest;
    int first;
    int second;

    spread = length_value / 8;
    highest = 65535 - length_value - spread;
    if (highest > 8 * length_value)
      highest = 8 * length_value;
    foreach (CODES[i]) begin
      first = $urandom_range(highest);
      second = first + length_value - spread + $urandom_range(2 * spread);
      mem_write(TARGET_ALL, MEM_BIN0, {9'd0, CODES[i]}, {48'd0, 16'(first)});
      mem_write(TARGET_ALL, MEM_BIN1, {9'd0, CODES[i]}, {48'd0, 16'(second)});
    end
  endfunction

  function automatic void load_offsets(logic [3:0] target, int variant, int first_column, int last_column);
    for (int column = first_column; column <= last_column; column++)
      mem_write(target, MEM_OFFSET, 16'(16 * column), offset_word(variant, column));
  endfunction

  // Both banks get the same tables, so that the bank a core reset selects
  // holds them too.
  task automatic configure_standard();
    load_bin_tables(TARGET_ALL, 0);
    reg_write(TARGET_ALL, REG_BANK, 16'd0);
    load_bin_tables(TARGET_ALL, 0);
    reg_write(TARGET_ALL, REG_BANK, 16'd0);
    load_offsets(TARGET_ALL, 0, 0, 31);
    foreach (TOTS[i])
      mem_write(TARGET_ALL, MEM_WALK, {7'd0, TOTS[i]}, {48'd0, WALKS[i]});
    for (int p = 0; p < PARTITIONS; p++)
      reg_write(4'(p), REG_PHASE, PHASES[p]);
    wait_downlink_idle();
  endtask

  // stimulus control
  task automatic set_lanes(int first, int last, int rate, int depth);
    for (int l = first; l <= last; l++) begin
      lane_rate[l] = rate;
      lane_every[l] = 0;
      lane_depth[l] = depth;
    end
  endtask

  task automatic push_hit(int lane, time_choice_t choice);
    lane_queue[lane].push_back(make_hit(lane, choice));
  endtask

  task automatic push_tagged_hit(int lane, logic [11:0] tag);
    lane_entry entry;

    entry = make_hit(lane, TIME_NO_REBIN);
    entry.word[11:0] = tag;
    lane_queue[lane].push_back(entry);
  endtask

  // before a load above the limit, hits already inside are no longer held to the age limit
  task automatic stop_age_check();
    age_check = 0;
    foreach (scoreboard.hits[i])
      if (!scoreboard.hits[i].delivered)
        scoreboard.hits[i].age_checked = 0;
    for (int l = 0; l < LANES; l++)
      foreach (lane_queue[l][i])
        lane_queue[l][i].age_checked = 0;
  endtask

  task automatic hold_uplink(int first, int last);
    stop_age_check();
    for (int u = first; u <= last; u++)
      ready_percent[u] = 0;
  endtask

  task automatic set_ready(int first, int last, int percent);
    for (int u = first; u <= last; u++)
      ready_percent[u] = percent;
  endtask

  // a packet sent while the reset is asserted must be ignored
  task automatic assert_reset(bit core, int edges);
    if (core) begin
      rst_core_n = 0;
      reg_write(4'd0, REG_PHASE, 16'd1234);
    end else begin
      rst_bx_n = 0;
      reg_write(TARGET_TOP, REG_CLOSE, 16'd5);
    end
    wait_bx(edges);
    if (core)
      rst_core_n = 1;
    else
      rst_bx_n = 1;
  endtask

  // every lane offers a hit when the reset ends and must take it soon
  task automatic check_first_transfer();
    longint release_edge;

    release_edge = bx_edge;
    $display("reset ended at %0.1f ns, bx edge %0d", $realtime, bx_edge);
    for (int l = 0; l < LANES; l++)
      first_accept_edge[l] = 0;
    wait_bx(12);
    for (int l = 0; l < LANES; l++)
      if (first_accept_edge[l] == 0)
        fail($sformatf("mx%0d took no hit within 12 bx edges after the reset ended", l));
    $display("mx0 took its first hit %0d bx edges after the reset ended", first_accept_edge[0] - release_edge);
  endtask

  task automatic check_queued(int minimum);
    for (int p = 0; p < PARTITIONS; p++)
      if (scoreboard.outstanding_in_partition(p) < minimum)
        fail($sformatf("partition %0d holds %0d hits before the reset, wanted at least %0d", p,
                       scoreboard.outstanding_in_partition(p), minimum));
  endtask

  task automatic drain();
    for (int l = 0; l < LANES; l++) begin
      lane_rate[l] = 0;
      lane_every[l] = 0;
    end
    for (int i = 0; i < 2000; i++) begin
      bit empty;

      empty = 1;
      for (int l = 0; l < LANES; l++)
        if (lane_queue[l].size() > 0)
          empty = 0;
      if (empty)
        break;
      wait_bx(1);
    end
    for (int l = 0; l < LANES; l++)
      if (lane_queue[l].size() > 0)
        fail($sformatf("mx%0d still offers %0d hits that were never taken", l, lane_queue[l].size()));
    set_ready(0, 1, 100);
    for (int i = 0; i < 4000; i++) begin
      if (scoreboard.outstanding() == 0 && core_edge - last_delivery_core_edge > 150)
        break;
      wait_bx(1);
    end
  endtask

  task automatic finish_run(bit read_counters);
    int late_lost [2];
    int full_lost [2];
    bit full_exact [2];
    int lost [2];
    logic [15:0] value;

    drain();
    scoreboard.account(late_lost, full_lost, full_exact, lost);
    for (int u = 0; u < 2; u++)
      if (lost[u] > 0)
        $display("uplink %0d: %0d hits lost", u, lost[u]);
    if (read_counters) begin
      for (int u = 0; u < 2; u++) begin
        read_register(TARGET_TOP, 8'(REG_LATE0 + u), value);
        if (value != late_lost[u])
          fail($sformatf("LATE%0d reads %0d, expected %0d", u, value, late_lost[u]));
        $display("LATE%0d %0d (late and lost %0d)", u, value, late_lost[u]);

        read_register(TARGET_TOP, 8'(REG_FULL0 + u), value);
        if (full_exact[u] && value != full_lost[u])
          fail($sformatf("FULL%0d reads %0d, expected %0d", u, value, full_lost[u]));
        $display("FULL%0d %0d (lost on full slots %0d)", u, value, full_lost[u]);
      end
      for (int p = 0; p < PARTITIONS; p++)
        check_register(4'(p), REG_NOSTROBE, 16'(scoreboard.nostrobe[p]));
    end

    for (int u = 0; u < 2; u++)
      $display("uplink %0d: %0d words, %0d rebinned, largest age %0d, %0d ages checked, largest %0d, %0d over %0d", u,
               scoreboard.delivered[u], scoreboard.rebinned[u], scoreboard.max_age[u], scoreboard.checked[u],
               scoreboard.max_checked_age[u], scoreboard.over_age[u], AGE_LIMIT);
    for (int u = 0; u < 2; u++)
      $display("uplink %0d: %0d words with a crossing other than their own, %0d sent after a later crossing", u,
               scoreboard.wrong_crossing[u], scoreboard.out_of_order[u]);
    $display("FIGURE cycles %0d", core_edge);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // runs
  task automatic run_workload();
    longint start_ns;

    configure_standard();
    set_ready(0, 1, 100);
    set_lanes(0, 7, 100, 1);
    wait_core(1500);

    start_ns = longint'($realtime);
    measured_words = 0;
    measured_cycles = 0;
    measuring = 1;
    wait_core(6000);
    measuring = 0;
    $display("FIGURE uplink_hits_per_kcycle %0d", measured_words * 1000 / measured_cycles);
    $display("FIGURE workload_start_ns %0d", start_ns);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
  endtask

  task automatic run_idle();
    longint start_ns;

    set_ready(0, 1, 100);
    start_ns = longint'($realtime);
    wait_core(3000);
    $display("FIGURE idle_start_ns %0d", start_ns);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    for (int l = 0; l < LANES; l++)
      if (!mx_ready[l])
        fail($sformatf("mx%0d_ready is 0 while idle", l));
  endtask

  task automatic run_uneven();
    configure_standard();
    set_ready(0, 1, 100);
    age_check = 1;
    set_lanes(0, 1, 100, 1);
    set_lanes(2, 3, 10, 1);
    set_lanes(4, 5, 10, 1);
    set_lanes(6, 7, 100, 1);
    wait_bx(1200);
  endtask

  task automatic run_burst();
    configure_standard();
    set_ready(0, 1, 100);

    // lanes 0 to 3 above the readout of uplink 0 for 40 bx
    set_lanes(4, 7, 20, 1);
    set_lanes(0, 3, 100, 64);
    wait_bx(40);
    set_lanes(0, 3, 0, 64);
    wait_bx(100);
    age_check = 1;
    set_lanes(0, 7, 20, 1);
    wait_bx(100);
    age_check = 0;
    drain();

    // one crossing past its 64 entries, 96 hits on uplink 0 and 80 on uplink 1
    for (int l = 0; l < LANES; l++)
      repeat (l < 4 ? 24 : 20)
        push_hit(l, TIME_NO_REBIN);
    wait_bx(200);
  endtask

  task automatic run_backpressure();
    configure_standard();
    set_ready(0, 1, 100);
    age_check = 1;
    set_lanes(0, 7, 50, 1);
    wait_bx(100);
    hold_uplink(0, 1);
    wait_bx(100);
    set_ready(0, 1, 100);
    wait_bx(250);
    age_check = 1;
    wait_bx(150);

    run_lane_skew();
  endtask

  // Lane 1 of partition 0 queues a hit every fourth crossing and lane 0
  // every crossing while uplink 0 is held. The hold lasts 40 crossings from
  // the first edge at which mx0 or mx1 is not ready, because the partition
  // and the reorder window take about 40 crossings of this load first. At
  // the release both lanes send one hit per bx, so lane 1 offers tags far
  // ahead of lane 0 and must be held.
  task automatic run_lane_skew();
    int backlog [2];
    longint release_edge;
    longint held_edges [2];
    int filled;

    drain();
    hold_uplink(0, 0);
    for (int l = 0; l < 2; l++) begin
      lane_depth[l] = 100;
      held_edges[l] = 0;
    end
    lane_every[0] = 1;
    lane_every[1] = 4;
    for (filled = 0; filled < 200 && mx_ready[0] && mx_ready[1]; filled++)
      wait_bx(1);
    $display("lane skew: mx0 or mx1 not ready %0d bx edges into the hold", filled);
    wait_bx(40);

    lane_every[0] = 0;
    lane_every[1] = 0;
    for (int l = 0; l < 2; l++)
      backlog[l] = lane_queue[l].size();
    $display("lane skew: %0d and %0d hits wait at mx0 and mx1 when uplink 0 is let go", backlog[0], backlog[1]);
    if (backlog[0] < 4 || backlog[1] < 2)
      fail("the held uplink did not back up to mx0 and mx1");
    set_ready(0, 0, 100);
    release_edge = bx_edge;

    // backlog, then fresh hits with their ages checked
    for (int i = 0; i < 400 && lane_queue[0].size() + lane_queue[1].size() > 0; i++) begin
      for (int l = 0; l < 2; l++)
        if (lane_queue[l].size() > 0 && !mx_ready[l])
          held_edges[l]++;
      wait_bx(1);
    end
    $display("lane skew: backlog taken in %0d bx edges, mx0 and mx1 not ready at %0d and %0d of them",
             bx_edge - release_edge, held_edges[0], held_edges[1]);
    drain();

    age_check = 1;
    lane_every[0] = 1;
    lane_every[1] = 4;
    wait_bx(80);
    age_check = 0;
    drain();
    check_register(TARGET_TOP, REG_LATE0, 16'd0);
  endtask

  // A read of CLOSE is sent, and this returns between the two bx edges
  // before its reply, so that a bx reset asserted now takes effect at the
  // edge at which st_valid would rise. st_data must then fall with it.
  task automatic wait_reply_edge();
    packet owner;
    longint reply_edge;

    owner = send('{make_header(OP_REG_READ, TARGET_TOP, 4'd0), {8'd0, REG_CLOSE}});
    reply_edge = 0;
    for (int i = 0; i < 20 && reply_edge == 0; i++) begin
      wait_bx(1);
      foreach (replies[r])
        if (replies[r] == owner)
          reply_edge = reply_edges[r];
    end
    while (bx_edge < reply_edge - 2)
      wait_bx(1);
  endtask

  task automatic run_reset(bit core);
    configure_standard();
    nostrobe_percent = 0;
    set_ready(0, 1, 100);
    set_lanes(0, 7, 60, 1);
    wait_bx(60);
    if (!core) begin
      reg_write(TARGET_TOP, REG_CLOSE, 16'd3);
      wait_downlink_idle();
      check_register(TARGET_TOP, REG_CLOSE, 16'd3);
    end

    // build queues, then reset in mid-traffic
    set_lanes(0, 7, 100, 1);
    hold_uplink(0, 1);
    if (core) begin
      wait_bx(30);
    end else begin
      wait_bx(20);
      wait_reply_edge();
    end
    check_queued(3);
    @(negedge clk_core);

    // a bx reset empties the top as well, so the uplink is let go with it
    if (!core)
      set_ready(0, 1, 100);
    assert_reset(core, 6);
    set_ready(0, 1, 100);
    set_lanes(0, 7, 60, 1);
    check_first_transfer();

    wait_bx(60);
    age_check = 1;
    wait_bx(60);
    age_check = 0;
    if (!core)
      check_register(TARGET_TOP, REG_CLOSE, 16'd2);
    for (int p = 0; p < PARTITIONS; p++)
      check_register(4'(p), REG_PHASE, core ? 16'(PHASE_RESET) : PHASES[p]);
    if (!core) begin
      run_reset_after_wrap();
      run_reset_cut_bc0(1);
      run_reset_cut_bc0(2);
      run_reset_first_crossing(0);
      run_reset_first_crossing(1);
      run_reset_open_crossing();
      run_reset_early_bc0();
      run_reset_held_uplink();
      run_reset_wrap_traffic();
    end
  endtask

  // A bx reset two bx edges after the sequence wraps, while every lane
  // sends. The hits of crossing 4095 are in the pipelines then, with a
  // sequence number just below the restarted one, and must be discarded.
  task automatic run_reset_after_wrap();
    int discarded_before;

    set_lanes(0, 7, 20, 1);
    while (counter.sequence_number != 12'd4094)
      wait_bx(1);
    for (int l = 0; l < LANES; l++)
      lane_extra[l] = 1;
    wait_bx(3);
    discarded_before = scoreboard.reset_discarded;
    assert_reset(0, 6);
    set_lanes(0, 7, 60, 1);
    wait_bx(30);
    age_check = 1;
    wait_bx(60);
    age_check = 0;
    $display("bx reset after the wrap: %0d hits discarded", scoreboard.reset_discarded - discarded_before);
    if (scoreboard.reset_discarded == discarded_before)
      fail("no hit was inside at the bx reset after the wrap");
  endtask

  // Called at the falling edge at which rst_bx_n rises, this sends a BC0
  // whose sync word is sampled at the first edge after the internal reset,
  // so that its header is the earliest the downlink takes. The count that
  // it ends holds crossings 0 to 3.
  task automatic bc0_after_release(string name);
    int bc0_seen;

    bc0_seen = bc0_count;
    wait_bx(2);
    @(posedge clk_bx);
    #1;
    if (downlink_words.size() != 0)
      fail($sformatf("%s: the downlink was busy at the end of the reset", name));
    send_bc0();
    for (int i = 0; i < 20 && bc0_count == bc0_seen; i++)
      wait_bx(1);
    if (bc0_count != bc0_seen + 1 || counter.count_before_restart != 12'd3)
      fail($sformatf("%s: the BC0 after the reset came after crossing %0d, wanted 3", name,
                     counter.count_before_restart));
  endtask

  // A BC0 whose header is sampled one or two bx edges before the internal
  // bx reset asserts is discarded with it, and the counter starts from the
  // reset. Hits of the count that follows must not be late.
  task automatic run_reset_cut_bc0(int edges);
    string name;
    int bc0_seen;
    longint header_before;

    name = edges == 1 ? "BC0 one edge before a bx reset" : "BC0 two edges before a bx reset";
    drain();
    clear_late();
    bc0_seen = bc0_count;
    header_before = bc0_header_edge;
    send_bc0();
    for (int i = 0; i < 20 && bc0_header_edge == header_before; i++)
      wait_bx(1);
    repeat (edges - 1)
      wait_bx(1);
    rst_bx_n = 0;
    wait_bx(4);
    rst_bx_n = 1;
    if (bx_reset_edge - bc0_header_edge != edges)
      fail($sformatf("%s: the reset asserted %0d edges after the header", name, bx_reset_edge - bc0_header_edge));
    if (bc0_count != bc0_seen)
      fail($sformatf("%s: the BC0 restarted the counter", name));

    age_check = 1;
    set_lanes(0, 7, 20, 1);
    wait_bx(60);
    age_check = 0;
    drain();
    check_register(TARGET_TOP, REG_LATE0, 16'd0);
    check_register(TARGET_TOP, REG_LATE1, 16'd0);
    $display("%s: header at bx edge %0d, reset at %0d, counter from the reset", name, bc0_header_edge, bx_reset_edge);
  endtask

  function automatic bit negative_time(int lane, lane_entry entry);
    partition_model model;

    model = scoreboard.history[lane / 2].live;
    return lane_valid0(entry.word) || lane_valid1(entry.word) ?
           out_time(model.convert(entry.word, lane % 2, model.reciprocal())) < 0 : 0;
  endfunction

  // Every lane offers a hit of crossing 0 with a negative time while an idle
  // block is in a bx reset, with no BC0 after it or with the earliest one.
  // Each hit moves to crossing 4095 and is written there.
  task automatic run_reset_first_crossing(bit with_bc0);
    string name;
    int rebinned_before;
    int expected;

    name = with_bc0 ? "crossing 0 after a bx reset and a BC0" : "crossing 0 after a bx reset";
    drain();
    clear_late();
    rebinned_before = rebinned_into(12'd4095);
    rst_bx_n = 0;
    wait_bx(3);
    expected = 0;
    for (int l = 0; l < LANES; l++) begin
      push_hit(l, TIME_REBIN);
      if (negative_time(l, lane_queue[l][0]))
        expected++;
    end
    wait_bx(2);
    rst_bx_n = 1;
    if (with_bc0)
      bc0_after_release(name);

    wait_bx(40);
    if (scoreboard.outstanding() != 0)
      fail($sformatf("%s: %0d hits did not leave", name, scoreboard.outstanding()));
    if (expected < 4 || rebinned_into(12'd4095) - rebinned_before != expected)
      fail($sformatf("%s: %0d hits left in crossing 4095, expected %0d of at least 4", name,
                     rebinned_into(12'd4095) - rebinned_before, expected));
    check_register(TARGET_TOP, REG_LATE0, 16'd0);
    check_register(TARGET_TOP, REG_LATE1, 16'd0);
    $display("%s: %0d hits rebinned into crossing 4095", name, expected);
  endtask

  // Two BC0s leave P away from 0 before a bx reset of an idle block. Both
  // uplinks are held while every lane offers three hits of crossing 0 with
  // negative times during the reset. They move to crossing 4095, more of
  // them than the uplink queues take, so both window bases stay there. At
  // count 64 one lane of each partition offers a hit tagged 4095, which maps
  // to P + 4095 with P at 0 after the reset, numerically above Q. Its
  // crossing is still open, so it must be written and sent.
  task automatic run_reset_open_crossing();
    string name;
    int expected;

    name = "crossing 4095 open after a bx reset";
    drain();
    clear_late();
    wait_downlink_idle();
    send_bc0();
    send_idle(6);
    send_bc0();
    wait_downlink_idle();
    wait_bx(4);
    hold_uplink(0, 1);
    rst_bx_n = 0;
    wait_bx(3);
    expected = 0;
    for (int l = 0; l < LANES; l++)
      repeat (3) begin
        push_hit(l, TIME_REBIN);
        if (negative_time(l, lane_queue[l][$]))
          expected++;
      end
    wait_bx(2);
    rst_bx_n = 1;
    if (expected < 12)
      fail($sformatf("%s: only %0d hits of crossing 0 had a negative time", name, expected));

    wait_count(64);
    for (int l = 0; l < LANES; l += 2)
      push_tagged_hit(l, 12'd4095);
    wait_bx(20);
    set_ready(0, 1, 100);
    wait_bx(30);
    if (scoreboard.outstanding() != 0)
      fail($sformatf("%s: %0d hits did not leave", name, scoreboard.outstanding()));
    check_register(TARGET_TOP, REG_LATE0, 16'd0);
    check_register(TARGET_TOP, REG_LATE1, 16'd0);
    $display("%s: %0d hits rebinned into crossing 4095 before a hit tagged 4095 on each partition at count 64", name,
             expected);
  endtask

  // A bx reset with tens of hits inside, after a held uplink, and the
  // earliest BC0 after it. No hit from before the reset may leave after it,
  // and the hits after it keep their order and the age bound from the first
  // crossing on.
  task automatic run_reset_early_bc0();
    string name;
    int discarded_before;

    name = "BC0 right after a bx reset in traffic";
    set_ready(0, 1, 100);
    set_lanes(0, 7, 60, 1);
    wait_bx(100);
    set_lanes(0, 7, 100, 1);
    hold_uplink(0, 1);
    wait_bx(15);
    check_queued(3);
    discarded_before = scoreboard.reset_discarded;

    set_ready(0, 1, 100);
    set_lanes(0, 7, 0, 1);
    rotation = '1;
    rebin_first_crossing = 1;
    age_check = 1;
    rst_bx_n = 0;
    wait_bx(8);
    rst_bx_n = 1;
    bc0_after_release(name);
    wait_bx(60);
    age_check = 0;
    rotation = '0;
    rebin_first_crossing = 0;
    set_lanes(0, 7, 20, 1);
    $display("%s: %0d hits discarded at the reset", name, scoreboard.reset_discarded - discarded_before);
    if (scoreboard.reset_discarded - discarded_before < 24)
      fail($sformatf("%s: only %0d hits were inside at the reset", name,
                     scoreboard.reset_discarded - discarded_before));
  endtask

  // Uplink 0 is held while partitions 0 and 1 take a hit on every lane in
  // every crossing, so that their output buffers, the merge and the uplink
  // queue hold hits beyond the window. A bx reset at a sequence number near
  // 2500 comes while the uplink is held, and it stays held for ten bx edges
  // after the reset. Every hit from before the reset must be discarded: read
  // as older than the restarted Q, they would pull the window back to
  // themselves.
  task automatic run_reset_held_uplink();
    string name;
    int discarded_before;

    name = "bx reset with uplink 0 held";
    set_ready(0, 1, 100);
    set_lanes(0, 7, 10, 1);
    while (counter.sequence_number != 12'd2470)
      wait_bx(1);
    hold_uplink(0, 0);
    set_lanes(0, 3, 100, 1);
    wait_bx(25);
    for (int p = 0; p < 2; p++)
      if (scoreboard.outstanding_in_partition(p) < 3)
        fail($sformatf("%s: partition %0d holds %0d hits before the reset", name, p,
                       scoreboard.outstanding_in_partition(p)));
    discarded_before = scoreboard.reset_discarded;

    rst_bx_n = 0;
    wait_bx(4);
    rst_bx_n = 1;
    set_lanes(0, 7, 10, 1);
    wait_bx(10);
    set_ready(0, 0, 100);
    wait_bx(60);
    $display("%s: %0d hits discarded at the reset", name, scoreboard.reset_discarded - discarded_before);
    if (scoreboard.reset_discarded - discarded_before < 16)
      fail($sformatf("%s: only %0d hits were inside at the reset", name,
                     scoreboard.reset_discarded - discarded_before));
  endtask

  // With no BC0 since the last bx reset, every lane sends in three of four
  // crossings from crossing 4088 across the wrap to crossing 8, with the
  // hits of crossing 0 rebinned into crossing 4095.
  task automatic run_reset_wrap_traffic();
    string name;
    int bc0_seen;
    int renamed_before;
    int later_before;
    int last_before;
    longint end_serial;

    name = "wrap after a bx reset";
    bc0_seen = bc0_count;
    set_lanes(0, 7, 4, 1);
    wait_count(4040);
    clear_late();
    set_lanes(0, 7, 0, 1);
    wait_count(4087);
    renamed_before = scoreboard.renamed[0] + scoreboard.renamed[1];
    later_before = later_crossing;
    last_before = rebinned_into(12'd4095);
    rotation = '1;
    rebin_first_crossing = 1;
    age_check = 1;
    wait_count(8);
    end_serial = counter.serial + 1;
    rotation = '0;
    rebin_first_crossing = 0;
    set_lanes(0, 7, 4, 1);
    wait_bx(30);
    age_check = 0;
    if (scoreboard.outstanding_before(counter.epoch, end_serial) > 0)
      fail($sformatf("%s: %0d hits did not leave", name, scoreboard.outstanding_before(counter.epoch, end_serial)));
    if (bc0_count != bc0_seen)
      fail($sformatf("%s: a BC0 came after the bx reset", name));
    if (scoreboard.renamed[0] + scoreboard.renamed[1] != renamed_before)
      fail($sformatf("%s: %0d hits left with another crossing than their own", name,
                     scoreboard.renamed[0] + scoreboard.renamed[1] - renamed_before));
    if (later_crossing != later_before)
      fail($sformatf("%s: %0d hits were taken too late for their own crossing", name, later_crossing - later_before));
    if (rebinned_into(12'd4095) == last_before)
      fail($sformatf("%s: no hit of crossing 0 was rebinned into crossing 4095", name));
    check_register(TARGET_TOP, REG_LATE0, 16'd0);
    check_register(TARGET_TOP, REG_LATE1, 16'd0);
    $display("%s: %0d hits of crossing 0 rebinned into crossing 4095", name, rebinned_into(12'd4095) - last_before);
  endtask

  task automatic run_config();
    configure_standard();
    set_ready(0, 0, 100);
    set_ready(1, 1, 70);
    set_lanes(0, 7, 40, 1);
    wait_bx(40);

    // tables into the inactive bank, then swap during traffic
    load_bin_tables(TARGET_ALL, 1);
    wait_downlink_idle();
    wait_bx(20);
    reg_write(TARGET_ALL, REG_BANK, 16'd0);
    wait_bx(20);

    reg_write(4'd0, REG_PHASE, 16'd100);
    reg_write(4'd1, REG_PHASE, 16'd8191);
    reg_write(4'd2, REG_PHASE, 16'd2048);
    reg_write(4'd3, REG_PHASE, 16'd6000);
    load_offsets(4'd2, 1, 0, 3);
    mem_write(TARGET_ALL, MEM_WALK, {7'd0, TOTS[3]}, 64'd7000);
    mem_write(TARGET_ALL, MEM_WALK, {7'd0, TOTS[12]}, 64'd10);
    wait_downlink_idle();
    wait_bx(20);

    // freeze the tracker before moving the length, so that hits do not pull it back
    reg_write(4'd1, REG_TRACK, 16'h0016);
    wait_downlink_idle();
    wait_bx(20);
    reg_write(4'd1, REG_LENGTH, 16'd5120);
    wait_downlink_idle();
    wait_bx(40);

    // packets that must change nothing
    void'(send('{16'h7800, 16'h1000, 16'h0000, 16'h1234}));
    void'(send('{make_header(OP_REG_WRITE, 4'd5, 4'd0), 16'h0000, 16'h0055}));
    void'(send('{make_header(OP_REG_READ, TARGET_ALL, 4'd0), 16'h0000}));
    void'(send('{make_header(OP_MEM_WRITE, TARGET_TOP, MEM_WALK), 16'h0000, 16'h1111, 16'h0, 16'h0, 16'h0}));
    reg_write(4'd0, 8'h20, 16'h00ff);
    reg_write(TARGET_TOP, 8'h10, 16'h00ff);
    wait_downlink_idle();
    wait_bx(40);
    drain();

    for (int p = 0; p < PARTITIONS; p++) begin
      partition_model model;

      model = scoreboard.history[p].live;
      check_register(4'(p), REG_PHASE, model.reg_read({8'd0, REG_PHASE}));
      check_register(4'(p), REG_TRACK, model.reg_read({8'd0, REG_TRACK}));
      check_register(4'(p), REG_LENGTH, model.reg_read({8'd0, REG_LENGTH}));
      check_register(4'(p), REG_BANK, model.reg_read({8'd0, REG_BANK}));
      check_register(4'(p), 8'h20, 16'd0);
    end
    check_register(TARGET_TOP, REG_CLOSE, 16'd2);
    check_register(TARGET_TOP, 8'h10, 16'd0);

    reg_write(4'd0, REG_NOSTROBE, 16'd1);
    wait_downlink_idle();
    check_register(4'd0, REG_NOSTROBE, 16'd0);

    run_tracking();
  endtask

  // Each partition gets one hit every 24 bx, so that hits are issued in
  // the order they are accepted and every hit sees the reciprocal of the
  // length that the hits before it left.
  task automatic run_tracking();
    int lengths [6] = '{2600, 7100, 15300, 33000, 5000, 1000};
    logic [15:0] tracks [6] = '{16'h0000, 16'h0002, 16'h0001, 16'h0004, 16'h0013, 16'h0015};

    set_ready(0, 1, 100);
    reg_write(TARGET_ALL, REG_PHASE, 16'd8191);

    // The last round holds the length at its lower clamp, where the
    // reciprocal is 32768 and only the top partial product is used.
    foreach (lengths[r]) begin
      load_random_tables(lengths[r] < LENGTH_MIN ? LENGTH_MIN : lengths[r]);
      reg_write(TARGET_ALL, REG_BANK, 16'd0);
      reg_write(TARGET_ALL, REG_LENGTH, 16'(lengths[r]));
      reg_write(TARGET_ALL, REG_TRACK, tracks[r]);
      wait_downlink_idle();
      wait_bx(20);

      for (int i = 0; i < 10; i++) begin
        for (int p = 0; p < PARTITIONS; p++)
          push_hit(2 * p + i % 2, TIME_ANY);
        wait_bx(24);
      end
      wait_bx(20);

      // length and reciprocal settled
      for (int p = 0; p < PARTITIONS; p++) begin
        partition_model model;

        model = scoreboard.history[p].live;
        check_register(4'(p), REG_LENGTH, model.reg_read({8'd0, REG_LENGTH}));
        check_register(4'(p), REG_TRACK, tracks[r]);
      end
      $display("tracking round %0d: length %0d written, partition 0 reads %0d", r, lengths[r],
               scoreboard.history[0].live.length());
    end
  endtask

  // wait for a count of the crossing counter, at most one pass through 4096
  task automatic wait_count(int count);
    for (int i = 0; i < 4096 && counter.value != 12'(count); i++)
      wait_bx(1);
  endtask

  // A BC0 whose header is sampled two edges after the count of count - 3,
  // so that the counter restarts after crossing count - 1. A count of 1
  // restarts it after the crossing 0 that follows a wrap.
  task automatic bc0_at(int count);
    int bc0_seen;

    wait_downlink_idle();
    wait_count(count - 4);
    bc0_seen = bc0_count;
    send_bc0();
    for (int i = 0; i < 20 && bc0_count == bc0_seen; i++)
      wait_bx(1);
    if (counter.count_before_restart != 12'(count - 1))
      fail($sformatf("the BC0 came after crossing %0d, wanted %0d", counter.count_before_restart, 12'(count - 1)));
  endtask

  // Two BC0s, the second header gap bx edges after the first, so that the
  // second ends a count of gap crossings. Back to back packets give 2.
  task automatic bc0_pair_at(int count, int gap);
    int bc0_seen;

    wait_downlink_idle();
    wait_count(count - 4);
    bc0_seen = bc0_count;
    send_bc0();
    send_idle(gap - 2);
    send_bc0();
    for (int i = 0; i < 20 && bc0_count == bc0_seen; i++)
      wait_bx(1);
    if (counter.count_before_restart != 12'(count - 1))
      fail($sformatf("the first BC0 came after crossing %0d, wanted %0d", counter.count_before_restart,
                     12'(count - 1)));
    for (int i = 0; i < 20 && bc0_count == bc0_seen + 1; i++)
      wait_bx(1);
    if (bc0_count != bc0_seen + 2 || counter.count_before_restart != 12'(gap - 1))
      fail($sformatf("the second BC0 came after crossing %0d, wanted %0d", counter.count_before_restart, gap - 1));
  endtask

  function automatic int rebinned_into(logic [11:0] crossing);
    return scoreboard.rebinned_to.exists(crossing) ? scoreboard.rebinned_to[crossing] : 0;
  endfunction

  // hits of the 100 crossings before the last BC0 that must still arrive
  function automatic int recent_before_bc0();
    return scoreboard.outstanding_before(counter.epoch, bc0_serial)
           - scoreboard.outstanding_before(counter.epoch, bc0_serial - 100);
  endfunction

  task automatic clear_late();
    reg_write(TARGET_TOP, REG_LATE0, 16'd0);
    reg_write(TARGET_TOP, REG_LATE1, 16'd0);
    wait_downlink_idle();
  endtask

  // Every hit tagged in the 100 crossings before the last BC0 has left
  // within the crossings given, and none was late.
  task automatic check_after_bc0(string name, int crossings);
    int held;
    int left;

    held = 0;
    for (int l = 0; l < LANES; l++)
      held += inside_at_bc0[l];
    for (int i = 0; i < crossings && recent_before_bc0() > 0; i++)
      wait_bx(1);
    left = recent_before_bc0();
    $display("%s: BC0 after crossing %0d with %0d hits inside (mx0 to mx7: %0d %0d %0d %0d %0d %0d %0d %0d), %0d not sent",
             name, counter.count_before_restart, held, inside_at_bc0[0], inside_at_bc0[1], inside_at_bc0[2],
             inside_at_bc0[3], inside_at_bc0[4], inside_at_bc0[5], inside_at_bc0[6], inside_at_bc0[7], left);
    if (held < LANES)
      fail($sformatf("%s: only %0d hits were inside at the BC0", name, held));
    if (left > 0)
      fail($sformatf("%s: %0d hits tagged before the BC0 did not leave within %0d crossings", name, left, crossings));
    check_register(TARGET_TOP, REG_LATE0, 16'd0);
    check_register(TARGET_TOP, REG_LATE1, 16'd0);
  endtask

  // hits of every lane inside at a BC0, some of them taken four or more bx
  // edges before it and so past the partition
  function automatic void check_lanes_inside(string name, int inside_hits [LANES], int settled_hits [LANES]);
    for (int l = 0; l < LANES; l++)
      if (inside_hits[l] == 0 || settled_hits[l] == 0)
        fail($sformatf("%s: mx%0d had %0d hits inside at the BC0, %0d of them settled", name, l, inside_hits[l],
                       settled_hits[l]));
  endfunction

  // One BC0 at a count, or two when gap is given, while every lane sends in
  // three of four crossings and crossing 0 brings rebinned hits. Order, own
  // tags and ages are judged as the hits leave.
  task automatic bc0_point(string name, int count, int gap);
    int later_before;
    int renamed_before;
    int last_before;
    int nostrobe_before;

    set_lanes(0, 7, 4, 1);
    wait_count(count - 40);
    clear_late();
    set_lanes(0, 7, 0, 1);
    // no hit of the rotation is dropped, because a lane's skipped crossing can
    // fall four bx edges before the BC0 and a drop at the fifth leaves it no settled hit
    nostrobe_before = nostrobe_percent;
    nostrobe_percent = 0;
    rotation = '1;
    rebin_first_crossing = 1;
    later_before = later_crossing;
    renamed_before = scoreboard.renamed[0] + scoreboard.renamed[1];
    last_before = rebinned_into(12'(count - 1));
    if (gap == 0)
      bc0_at(count);
    else
      bc0_pair_at(count, gap);
    wait_bx(20);
    rotation = '0;
    rebin_first_crossing = 0;
    nostrobe_percent = nostrobe_before;
    set_lanes(0, 7, 4, 1);
    check_after_bc0(name, 40);
    if (gap > 0)
      check_lanes_inside($sformatf("%s, first BC0", name), inside_at_first_bc0, settled_at_first_bc0);
    check_lanes_inside(name, inside_at_bc0, settled_at_bc0);
    if (later_crossing != later_before)
      fail($sformatf("%s: %0d hits were taken too late for their own crossing", name, later_crossing - later_before));
    if (scoreboard.renamed[0] + scoreboard.renamed[1] != renamed_before)
      fail($sformatf("%s: %0d hits left with another crossing than their own", name,
                     scoreboard.renamed[0] + scoreboard.renamed[1] - renamed_before));
    if (gap == 0 && count > 100 && rebinned_into(12'(count - 1)) == last_before)
      fail($sformatf("%s: no hit of crossing 0 was rebinned into crossing %0d", name, count - 1));
    if (gap == 0 && count <= 2 && high_tags_at_bc0 == 0)
      fail($sformatf("%s: no hit tagged 4090 to 4095 was inside at the BC0", name));
    $display("%s: settled hits at the BC0 (mx0 to mx7) %0d %0d %0d %0d %0d %0d %0d %0d, %0d crossings named otherwise",
             name, settled_at_bc0[0], settled_at_bc0[1], settled_at_bc0[2], settled_at_bc0[3], settled_at_bc0[4],
             settled_at_bc0[5], settled_at_bc0[6], settled_at_bc0[7],
             scoreboard.renamed[0] + scoreboard.renamed[1] - renamed_before);
  endtask

  // The counter runs to the orbit length under light traffic. For the
  // last crossings every lane sends in three of four crossings, three hits
  // per crossing and uplink lane, so that the BC0 finds hits of the orbit
  // on every lane. The first crossing after it brings rebinned hits, which
  // move to the last crossing of the orbit.
  task automatic run_bc0();
    configure_standard();
    set_ready(0, 1, 100);
    age_check = 1;
    set_lanes(0, 7, 4, 1);
    wait_count(ORBIT - 40);

    set_lanes(0, 7, 0, 1);
    rotation = '1;
    rebin_first_crossing = 1;
    bc0_at(ORBIT);
    for (int l = 0; l < LANES; l++)
      if (inside_at_bc0[l] == 0)
        fail($sformatf("mx%0d had no hit inside at the BC0", l));
    wait_bx(20);
    rotation = '0;
    rebin_first_crossing = 0;
    check_after_bc0("orbit end", 40);
    if (scoreboard.across_bc0[0] == 0 || scoreboard.across_bc0[1] == 0)
      fail("no hit of crossing 0 rebinned into the last crossing of the orbit on one of the uplink lanes");
    $display("orbit end: %0d and %0d hits rebinned across the BC0", scoreboard.across_bc0[0], scoreboard.across_bc0[1]);

    run_orbit_end();
    run_low_bc0();
    run_low_bc0_held_tag();
    run_bc0_held_lane(2100);
    run_bc0_counts();
    run_bc0_held_lane(50);
    run_bc0_pairs();
    run_bc0_short_held();
    run_bc0_triple();
    run_bc0_no_known_count();
  endtask

  // Two orbits that each end in a workload stretch across the BC0, at the
  // load of the uneven run: two lanes of each uplink lane send every
  // crossing and two send at one crossing in ten.
  task automatic run_orbit_end();
    for (int orbit = 0; orbit < 2; orbit++) begin
      set_lanes(0, 7, 4, 1);
      wait_count(ORBIT - 60);

      set_lanes(0, 7, 10, 1);
      for (int u = 0; u < 2; u++)
        set_lanes(4 * u + 2 * ((orbit + u) % 2), 4 * u + 2 * ((orbit + u) % 2) + 1, 100, 1);
      bc0_at(ORBIT);
      wait_bx(60);
      set_lanes(0, 7, 4, 1);
      check_after_bc0($sformatf("orbit %0d", orbit + 2), 40);
    end
  endtask

  // a BC0 at a count of 1000 is held to the same checks as one at the orbit length
  task automatic run_low_bc0();
    bc0_point("low count", LOW_COUNT, 0);
    set_lanes(0, 7, 20, 1);
    wait_bx(100);
  endtask

  // At a BC0 at a count of 1000, mx1 takes two hits of crossing 997 and
  // two of 998, one per bx edge, so that its last hit of 998 is in its
  // input register when mx0 offers its first hit after the restart, of
  // crossing 1. The hit of 998 is the older one and holds its crossing open.
  task automatic run_low_bc0_held_tag();
    int bc0_seen;
    int later_before;

    set_lanes(0, 7, 4, 1);
    wait_count(LOW_COUNT - 40);
    clear_late();
    set_lanes(0, 7, 0, 1);
    rotation = 8'b1111_1100;
    later_before = later_crossing;
    wait_downlink_idle();
    wait_count(LOW_COUNT - 4);
    bc0_seen = bc0_count;
    send_bc0();
    lane_extra[1] = 2;
    wait_bx(1);
    lane_extra[1] = 2;
    wait_count(0);
    if (bc0_count != bc0_seen + 1 || counter.count_before_restart != 12'(LOW_COUNT - 1))
      fail($sformatf("held tag: the BC0 came after crossing %0d, wanted %0d", counter.count_before_restart,
                     LOW_COUNT - 1));
    lane_every[0] = 1;
    wait_bx(20);
    lane_every[0] = 0;
    rotation = '0;
    set_lanes(0, 7, 4, 1);
    check_after_bc0("held tag", 40);
    if (later_crossing != later_before)
      fail($sformatf("held tag: %0d hits were taken too late for their own crossing", later_crossing - later_before));
  endtask

  // BC0s at the counts around 2048, where a 12-bit compare of tags from
  // both sides of a BC0 changes its answer, at the orbit length, a full
  // count of 4096 after it, at 4095, and at 1 and 2 after the wraps that
  // follow
  task automatic run_bc0_counts();
    int counts [9] = '{2047, 2048, 2049, 2100, ORBIT, 4096, 4095, 1, 2};

    foreach (counts[i])
      bc0_point($sformatf("count %0d", counts[i]), counts[i], 0);
  endtask

  // two BC0s two, three and eight crossings apart, after a count of 100;
  // back to back packets give the count of 2
  task automatic run_bc0_pairs();
    int gaps [3] = '{2, 3, 8};

    foreach (gaps[i])
      bc0_point($sformatf("pair %0d apart", gaps[i]), 100, gaps[i]);
  endtask

  // mx0 and mx1 both send a hit of crossing count - 3, and mx0 a second
  // one, which goes first on equal tags. mx1, sending one hit a crossing,
  // is then held, and its ready is low at the BC0 edge. mx2 and mx3 stay
  // quiet.
  task automatic run_bc0_held_lane(int count);
    string name;
    int bc0_seen;
    int later_before;

    name = $sformatf("held lane at count %0d", count);
    set_lanes(0, 7, 4, 1);
    wait_count(count - 40);
    clear_late();
    set_lanes(0, 7, 0, 1);
    rotation = 8'b1111_0000;
    later_before = later_crossing;
    wait_downlink_idle();
    wait_count(count - 4);
    bc0_seen = bc0_count;
    send_bc0();
    lane_extra[0] = 2;
    lane_every[1] = 1;
    for (int i = 0; i < 20 && bc0_count == bc0_seen; i++)
      wait_bx(1);
    if (counter.count_before_restart != 12'(count - 1))
      fail($sformatf("%s: the BC0 came after crossing %0d, wanted %0d", name, counter.count_before_restart, count - 1));
    if (!held_at_bc0[1])
      fail($sformatf("%s: mx1 was not held at the BC0 edge", name));
    wait_bx(12);
    lane_every[1] = 0;
    rotation = '0;
    set_lanes(0, 7, 4, 1);
    check_after_bc0(name, 40);
    if (later_crossing != later_before)
      fail($sformatf("%s: %0d hits were taken too late for their own crossing", name, later_crossing - later_before));
    $display("%s: mx0 to mx7 held at the BC0 edge %b", name, held_at_bc0);
  endtask

  // Back to back BC0s after a count of 100 leave a count of 2. mx0 sends
  // two hits of crossing 98 and two of 99 and mx1 one of 99, whose head is
  // then held for two edges, so that mx1's ready is low at the second BC0
  // edge and at the one after it. mx1 offers a hit of crossing 0 of the short count, taken into
  // its skid entry, and one of crossing 1, first offered at the second BC0
  // edge and taken when crossing 1 of the next count has begun. Partition 1
  // sends in the crossings after it, so a hit sorted by that later crossing
  // would leave out of order.
  task automatic run_bc0_short_held();
    string name;
    int bc0_seen;
    int later_before;
    int held_before;

    name = "held across a count of 2";
    set_lanes(0, 7, 4, 1);
    wait_count(60);
    clear_late();
    set_lanes(0, 7, 0, 1);
    rotation = 8'b1111_1100;
    later_before = later_crossing;
    held_before = held_renamed;
    wait_downlink_idle();
    wait_count(96);
    bc0_seen = bc0_count;

    // more than two hits of one crossing on u_part0's lanes make it hold mx1,
    // which lies outside the latency limit, so the burst's ages go unchecked
    stop_age_check();
    send_bc0();
    send_bc0();

    wait_bx(1);
    lane_extra[0] = 2;
    wait_bx(1);
    lane_extra[0] = 2;
    lane_extra[1] = 1;
    wait_bx(1);
    lane_extra[1] = 1;
    wait_bx(1);
    if (bc0_count != bc0_seen + 1 || counter.count_before_restart != 12'd99)
      fail($sformatf("%s: the first BC0 came after crossing %0d, wanted 99", name, counter.count_before_restart));
    lane_extra[1] = 1;
    for (int i = 0; i < 20 && bc0_count < bc0_seen + 2; i++)
      wait_bx(1);
    if (bc0_count != bc0_seen + 2 || counter.count_before_restart != 12'd1)
      fail($sformatf("%s: the second BC0 came after crossing %0d, wanted 1", name, counter.count_before_restart));
    if (!held_at_bc0[1])
      fail($sformatf("%s: mx1 was not held at the second BC0 edge", name));

    wait_bx(12);
    rotation = '0;
    age_check = 1;
    set_lanes(0, 7, 4, 1);
    check_after_bc0(name, 40);
    if (held_renamed == held_before)
      fail($sformatf("%s: no held word was taken at an edge whose registers name its tag otherwise", name));
    if (later_crossing != later_before)
      fail($sformatf("%s: %0d hits were taken too late for their own crossing", name, later_crossing - later_before));
    $display("%s: %0d held words taken after their tag was renamed", name, held_renamed - held_before);
  endtask

  // Three BC0s, after a count of 1000 and then two counts of 2. mx0 and mx4
  // each keep a hit of crossing 995 back until the third BC0, which leaves
  // the tag in no known count: the partition marks it and the merge drops
  // it as late. The other lanes send in their own crossings, and
  // hits inside across all three BC0s may leave with another crossing.
  task automatic run_bc0_triple();
    string name;
    lane_entry kept [2];
    int bc0_seen;
    int later_before;
    int renamed_before;
    int across;

    name = "three BC0s";
    set_lanes(0, 7, 4, 1);
    wait_count(LOW_COUNT - 40);
    clear_late();
    set_lanes(0, 7, 0, 1);
    rotation = 8'b1110_1110;
    wait_downlink_idle();
    wait_count(LOW_COUNT - 5);
    kept[0] = make_hit(0, TIME_NO_REBIN);
    kept[1] = make_hit(4, TIME_NO_REBIN);
    wait_count(LOW_COUNT - 4);
    bc0_seen = bc0_count;
    later_before = later_crossing;
    renamed_before = scoreboard.renamed[0] + scoreboard.renamed[1];
    repeat (3)
      send_bc0();

    for (int b = 1; b <= 3; b++) begin
      for (int i = 0; i < 20 && bc0_count < bc0_seen + b; i++)
        wait_bx(1);
      if (bc0_count != bc0_seen + b || counter.count_before_restart != (b == 1 ? 12'(LOW_COUNT - 1) : 12'd1))
        fail($sformatf("%s: BC0 %0d came after crossing %0d", name, b, counter.count_before_restart));
    end
    across = inside_across_three;
    lane_queue[0].push_back(kept[0]);
    lane_queue[4].push_back(kept[1]);

    wait_bx(20);
    rotation = '0;
    set_lanes(0, 7, 4, 1);
    wait_bx(40);
    if (recent_before_bc0() > 0)
      fail($sformatf("%s: %0d hits tagged before the third BC0 did not leave", name, recent_before_bc0()));
    if (across == 0)
      fail($sformatf("%s: no hit was inside across all three BC0s", name));
    if (later_crossing != later_before + 2)
      fail($sformatf("%s: %0d hits were taken after their own crossing, expected the 2 kept back", name,
                     later_crossing - later_before));
    check_register(TARGET_TOP, REG_LATE0, 16'd1);
    check_register(TARGET_TOP, REG_LATE1, 16'd1);
    $display("%s: %0d hits inside across all three, %0d crossings named otherwise", name, across,
             scoreboard.renamed[0] + scoreboard.renamed[1] - renamed_before);
  endtask

  // Back to back BC0s, the first 100 crossings on, leave N2 at the count
  // that the first one ends and N = 2. Every lane then offers twice, among
  // hits of its own crossings, a word tagged C + N + N2, above C, N and N2.
  // It fits no known count, so the partition marks it and the merge drops
  // it as late. Mapped by P2 + x, it would fall into crossing x - N - N2 of
  // the current count and be sent. Both partitions of each uplink lane hold
  // such words at once, and neither may move the window.
  task automatic run_bc0_no_known_count();
    string name;
    logic [11:0] tags [2];

    name = "tag in no known count";
    clear_late();
    set_lanes(0, 7, 0, 1);
    rotation = '1;
    bc0_pair_at(counter.value + 100, 2);
    for (int turn = 0; turn < 2; turn++) begin
      wait_count(4 + 8 * turn);
      tags[turn] = counter.value + 12'(counter.previous_length + counter.earlier_length);
      for (int l = 0; l < LANES; l++)
        push_tagged_hit(l, tags[turn]);
    end

    wait_bx(20);
    rotation = '0;
    set_lanes(0, 7, 4, 1);
    wait_bx(40);
    if (recent_before_bc0() > 0)
      fail($sformatf("%s: %0d hits tagged before the second BC0 did not leave", name, recent_before_bc0()));
    check_register(TARGET_TOP, REG_LATE0, 16'd8);
    check_register(TARGET_TOP, REG_LATE1, 16'd8);
    $display("%s: tags %0d and %0d offered at counts 5 and 13 after counts of %0d and 2", name, tags[0], tags[1],
             counter.earlier_length);
  endtask

  // Trains of words of no known count on lanes 6 and 7, two at each bx
  // edge, with a hit of their own crossing behind each, while uplink 1 is
  // held with one hit in its window and a hit of eight to ten crossings
  // later. u_part3's progress then comes from its FIFO's first entry that is
  // not late while the late words ahead leave (interface chapter, Progress).
  // No hit other than the late words may be lost, and LATE1 counts exactly
  // the late words.
  task automatic late_train_round(int round, int train, int gap, ref int late_words);
    logic [11:0] late_tag;
    int lost;

    hold_uplink(1, 1);
    push_hit(6, TIME_NO_REBIN);
    wait_bx(gap);
    push_hit(7, TIME_NO_REBIN);
    wait_bx(3);
    for (int i = 0; i < train; i++) begin
      late_tag = counter.value + 12'(counter.previous_length + counter.earlier_length);
      if (counter.lane_count(late_tag) != 3)
        fail($sformatf("late train, round %0d: tag %0d has a known count", round, late_tag));
      push_tagged_hit(6, late_tag);
      push_tagged_hit(7, late_tag);
      late_words += 2;
      wait_bx(1);
    end
    wait_bx(1);
    push_hit(6, TIME_NO_REBIN);
    push_hit(7, TIME_NO_REBIN);
    wait_bx(6);
    set_ready(1, 1, 100);
    wait_bx(60);
    lost = pending_on(1);
    if (lost > 0)
      fail($sformatf("late train, round %0d: %0d hits behind %0d late words did not leave", round, lost, 2 * train));
  endtask

  task automatic run_late_train();
    int late_words;
    logic [15:0] late;

    configure_standard();
    set_ready(0, 1, 100);
    set_lanes(0, 7, 0, 1);
    drain();
    // The words fit no known count only while the count that the pair's
    // first BC0 ends is shorter than 4096, which it is not after a wrap of
    // the counter without a BC0; each round checks its tags by the bench's
    // mapping, and the test runs first after the resets in its run list.
    bc0_pair_at(counter.value + 100, 2);
    clear_late();
    late_words = 0;
    // Rounds 0 to 7 send 12 late words a lane, with the waiting hit ten
    // crossings after the first. Rounds 8 to 23 start with 0 to 3 hits that
    // leave first, 3 x round + 10 bx edges later, and vary the train (6 to 14
    // a lane) and that gap (8 to 10), so that the sequence numbers, the FIFO
    // index of the hit behind the train and the FIFO's stale entries differ
    // from round to round, on both sides of the FIFO's wrap.
    for (int round = 0; round < 24; round++) begin
      if (round >= 8) begin
        repeat (round % 4)
          push_hit(6, TIME_NO_REBIN);
        wait_bx(3 * round + 10);
      end
      late_train_round(round, round < 8 ? 12 : 6 + 2 * (round % 5), round < 8 ? 10 : 8 + round % 3, late_words);
    end
    drain();
    read_register(TARGET_TOP, REG_LATE1, late);
    $display("late train: 24 rounds, %0d words of no known count, LATE1 %0d", late_words, late);
    if (late != 16'(late_words))
      fail($sformatf("late train: LATE1 is %0d, expected the %0d words of no known count", late, late_words));
  endtask

  // Uplink 0 is held with unread hits of one crossing, so that its window
  // base stays there. Lane 0 then sends two hits of crossing T and after
  // them one of T - 7, none of them rebinned. The first two wait at the
  // merge beyond the window and the third waits behind them in the skid
  // buffer. At the release the base walks up to T - 7, and from there only
  // the skid entry holds it until the hit of T - 7 is written.
  task automatic run_held_disorder();
    lane_entry older_hit;
    logic [11:0] older_tag;

    drain();
    hold_uplink(0, 0);
    repeat (8)
      push_hit(0, TIME_NO_REBIN);
    wait_bx(20);

    older_hit = make_hit(0, TIME_NO_REBIN);
    older_tag = lane_tag(older_hit.word);
    while (counter.value != 12'(older_tag + 7))
      wait_bx(1);
    push_hit(0, TIME_NO_REBIN);
    push_hit(0, TIME_NO_REBIN);
    wait_bx(6);
    lane_queue[0].push_back(older_hit);
    wait_bx(10);

    set_ready(0, 0, 100);
    wait_bx(30);
    if (scoreboard.outstanding() != 0)
      fail($sformatf("a hit of crossing %0d behind two of crossing %0d did not leave uplink 0", older_tag,
                     12'(older_tag + 7)));
  endtask

  task automatic run_sparse();
    configure_standard();
    set_ready(0, 1, 100);

    // a length written to an idle partition is in use by its next hit
    reg_write(4'd0, REG_LENGTH, 16'd5000);
    wait_downlink_idle();
    wait_bx(20);

    // one hit at a time, so that every regional gate closes in between
    age_check = 1;
    for (int l = 0; l < LANES; l++) begin
      push_hit(l, TIME_ANY);
      wait_bx(30);
      if (scoreboard.outstanding() != 0)
        fail($sformatf("the single hit on mx%0d did not leave within 30 crossings", l));
    end

    // A reset of each domain in an idle block, with hits offered while it
    // is asserted, so that they are taken at the first bx edge after it.
    // They wait at the ports, so their age is not held to the limit.
    age_check = 0;
    for (int domain = 0; domain < 2; domain++) begin
      longint release_edge;
      string name;

      name = domain == 0 ? "core" : "bx";
      if (domain == 0)
        rst_core_n = 0;
      else
        rst_bx_n = 0;
      wait_bx(5);
      for (int l = domain; l < LANES; l += 2)
        push_hit(l, TIME_ANY);
      wait_bx(2);
      if (domain == 0)
        rst_core_n = 1;
      else
        rst_bx_n = 1;
      release_edge = bx_edge;
      for (int l = 0; l < LANES; l++)
        first_accept_edge[l] = 0;
      wait_bx(30);
      for (int l = domain; l < LANES; l += 2)
        if (first_accept_edge[l] == 0 || first_accept_edge[l] - release_edge > 12)
          fail($sformatf("mx%0d took its hit %0d bx edges after the %s reset ended", l,
                         first_accept_edge[l] - release_edge, name));
      if (scoreboard.outstanding() != 0)
        fail($sformatf("%0d hits taken after the %s reset did not leave within 30 crossings", scoreboard.outstanding(),
                       name));
    end

    run_held_disorder();

    // lane 1 of partition 0 lags lane 0 while the uplink is held
    age_check = 0;
    lane_rate[0] = 100;
    lane_depth[0] = 200;
    lane_every[1] = 4;
    lane_depth[1] = 200;
    hold_uplink(0, 0);
    wait_bx(40);
    set_ready(0, 0, 100);
    wait_bx(60);
  endtask

  task automatic run_close();
    configure_standard();
    set_ready(0, 1, 100);
    set_lanes(0, 7, 40, 1);

    // above 8 acts as 8
    reg_write(TARGET_TOP, REG_CLOSE, 16'd12);
    wait_downlink_idle();
    check_register(TARGET_TOP, REG_CLOSE, 16'd12);
    wait_bx(60);
    hold_uplink(0, 0);
    wait_bx(20);
    set_ready(0, 0, 100);
    wait_bx(60);

    // below 2 acts as 2
    reg_write(TARGET_TOP, REG_CLOSE, 16'd0);
    wait_downlink_idle();
    wait_bx(20);
    age_check = 1;
    wait_bx(120);
    age_check = 0;
    if (scoreboard.rebinned[0] == 0 || scoreboard.rebinned[1] == 0)
      fail("no rebinned hit was seen on one of the uplink lanes");
  endtask

  task automatic run_gap();
    configure_standard();
    set_ready(0, 1, 100);
    set_lanes(0, 7, 20, 1);
    wait_bx(30);
    drain();

    wait_bx(1500);
    send_bc0();
    wait_bx(1500);

    set_lanes(0, 7, 20, 1);
    wait_bx(5);
    age_check = 1;
    wait_bx(100);
  endtask

  // Every lane offers a hit in every crossing, and uplink 0 is held once
  // for each of the stall lengths. Once its backlog has left, the two
  // uplinks together must carry the goal's rate again.
  task automatic run_uplink_stall();
    int stalls [8] = '{30, 37, 44, 52, 61, 73, 86, 100};
    longint rate;

    configure_standard();
    set_ready(0, 1, 100);
    set_lanes(0, 7, 100, 1);
    wait_core(1500);

    foreach (stalls[i]) begin
      hold_uplink(0, 0);
      wait_core(stalls[i]);
      set_ready(0, 0, 100);
      wait_core(600);
      measured_words = 0;
      measured_cycles = 0;
      measuring = 1;
      wait_core(3000);
      measuring = 0;
      rate = measured_words * 1000 / measured_cycles;
      $display("uplink stall of %0d cycles: %0d hits per 1000 cycles after it", stalls[i], rate);
      if (rate < UPLINK_RATE_GOAL)
        fail($sformatf("after an uplink 0 stall of %0d cycles the uplinks carried %0d hits per 1000 cycles, goal %0d",
                       stalls[i], rate, UPLINK_RATE_GOAL));
    end
  endtask

  // A BC0 restarts the count at a sequence number just below the wrap,
  // with traffic on every lane. Each partition's copy of the counter
  // follows the top's wrap pin and takes the new count's base from its own
  // sequence, so hits after the BC0 keep their crossing only when the pin
  // has been right through the last crossings before the wrap.
  task automatic run_wrap();
    int bc0_seen;

    configure_standard();
    set_ready(0, 1, 100);
    set_lanes(0, 7, 25, 1);
    wait_bx(20);
    age_check = 1;
    wait_downlink_idle();
    for (int i = 0; i < 4096 && counter.sequence_number != 12'd4086; i++)
      wait_bx(1);
    bc0_seen = bc0_count;
    send_bc0();
    for (int i = 0; i < 20 && bc0_count == bc0_seen; i++)
      wait_bx(1);
    if (counter.base != 12'd4090)
      fail($sformatf("the BC0 gave the count base %0d, wanted 4090", counter.base));
    wait_bx(60);
    age_check = 0;
  endtask

  // Uplink 0 is held for 2,100 bx edges under light traffic, longer than
  // half the crossing sequence. Every hit must leave once it runs again.
  task automatic run_long_stall();
    int lost;

    configure_standard();
    set_ready(0, 1, 100);
    set_lanes(0, 3, 50, 1);
    set_lanes(4, 7, 20, 1);
    wait_bx(50);
    hold_uplink(0, 0);
    wait_bx(2100);
    set_ready(0, 0, 100);
    wait_bx(300);
    drain();
    lost = pending_on(0);
    $display("long stall: %0d hits taken on uplink 0, %0d not sent", taken[0], lost);
    if (lost > 0)
      fail($sformatf("after a stall of 2100 bx edges %0d of %0d hits of uplink 0 did not leave", lost, taken[0]));
    check_register(TARGET_TOP, REG_LATE0, 16'd0);
  endtask

  // hits taken on an uplink lane since the edge given that must still arrive
  function automatic int pending_on(int uplink, longint from_edge = 0);
    int count;

    count = 0;
    foreach (scoreboard.hits[i])
      if (scoreboard.pending(scoreboard.hits[i]) && !scoreboard.hits[i].late_allowed
          && scoreboard.hits[i].uplink == uplink && scoreboard.hits[i].accept_edge > from_edge)
        count++;
    return count;
  endfunction

  // rst_bx_n low for two core cycles across one bx edge
  task automatic pulse_bx_reset();
    wait_bx(1);
    rst_bx_n = 0;
    wait_core(2);
    rst_bx_n = 1;
  endtask

  // A bx reset A, traffic, and a second bx reset B while uplink 0 is held,
  // from 30 bx edges before B to stall bx edges after it. The hits that the
  // partitions and the top still hold from before B carry small sequence
  // numbers, and every hit taken after B must leave with its own crossing.
  task automatic reset_in_stall(int gap, int stall);
    longint reset_edge;
    int taken_before;
    int sent_before;
    int lost;

    sent_before = scoreboard.sent_after_reset;
    pulse_bx_reset();
    set_lanes(0, 3, 80, 1);
    set_lanes(4, 7, 30, 1);
    wait_bx(gap - 30);
    hold_uplink(0, 0);
    wait_bx(30);
    pulse_bx_reset();
    wait_bx(3);
    reset_edge = bx_reset_edge;
    taken_before = taken[0];
    wait_bx(stall);
    set_ready(0, 0, 100);
    wait_bx(60);
    drain();
    lost = pending_on(0, reset_edge);
    $display("bx resets %0d bx edges apart, uplink 0 held %0d after the second: %0d hits taken on uplink 0, %0d not sent, %0d sent from before it",
             gap, stall, taken[0] - taken_before, lost, scoreboard.sent_after_reset - sent_before);
    if (lost > 0)
      fail($sformatf("bx resets %0d apart, uplink 0 held %0d after the second: %0d of %0d hits taken after it did not leave",
                     gap, stall, lost, taken[0] - taken_before));
  endtask

  // two bx resets six bx edges apart in traffic, the uplinks ready
  task automatic close_resets(int round);
    longint reset_edge;
    int taken_before;
    int sent_before;
    int lost;

    sent_before = scoreboard.sent_after_reset;
    set_lanes(0, 7, 80, 1);
    wait_bx(40 + round);
    pulse_bx_reset();
    wait_bx(5);
    pulse_bx_reset();
    wait_bx(3);
    reset_edge = bx_reset_edge;
    taken_before = taken[0] + taken[1];
    wait_bx(120);
    drain();
    lost = pending_on(0, reset_edge) + pending_on(1, reset_edge);
    $display("bx resets 6 bx edges apart, round %0d: %0d hits taken after the second, %0d not sent, %0d sent from before it",
             round, taken[0] + taken[1] - taken_before, lost, scoreboard.sent_after_reset - sent_before);
    if (lost > 0)
      fail($sformatf("bx resets 6 bx edges apart, round %0d: %0d of %0d hits taken after the second did not leave",
                     round, lost, taken[0] + taken[1] - taken_before));
  endtask

  task automatic run_reset_traffic();
    int gaps [12] = '{60, 60, 60, 75, 75, 90, 90, 90, 105, 105, 120, 120};
    int stalls [12] = '{40, 70, 100, 40, 85, 40, 60, 100, 55, 90, 40, 100};

    configure_standard();
    set_ready(0, 1, 100);
    foreach (gaps[i])
      reset_in_stall(gaps[i], stalls[i]);
    for (int round = 0; round < 8; round++)
      close_resets(round);
    check_register(TARGET_TOP, REG_LATE0, 16'd0);
    check_register(TARGET_TOP, REG_LATE1, 16'd0);
  endtask

  // Hits planned for the next crossing: lane_extra takes them at the bx edge
  // that begins it, so each is offered in its own crossing. A lane with two
  // hits of one crossing takes none in the next.
  int planned [LANES];
  time_choice_t planned_choices [LANES][$];
  bit doubled [LANES];

  task automatic offer_planned();
    wait_bx(1);
    for (int l = 0; l < LANES; l++) begin
      lane_extra[l] = planned[l];
      extra_choices[l] = planned_choices[l];
      doubled[l] = planned[l] == 2;
      planned[l] = 0;
      planned_choices[l].delete();
    end
  endtask

  // Per uplink lane up to four hits of one crossing, at most lane_most on
  // one matrix lane and two on one partition, and at most 3m + slack in any
  // m consecutive crossings. excess is the running count less three per
  // crossing, and lowest its least value so far, so that the limit holds
  // for every m while excess stays within slack of lowest.
  int excess [2];
  int lowest [2];

  function automatic void plan_limit_load(int uplink, int lane_most, int slack);
    int room;
    int count;
    int partition_hits [2];
    int choices [$];

    room = lowest[uplink] + slack + 3 - excess[uplink];
    if (room > 4)
      room = 4;
    count = $urandom_range(99) < 70 ? room : $urandom_range(room);
    partition_hits = '{0, 0};
    for (int h = 0; h < count; h++) begin
      choices.delete();
      for (int l = 4 * uplink; l < 4 * uplink + 4; l++)
        if (!doubled[l] && planned[l] < lane_most && partition_hits[l / 2 % 2] < 2)
          choices.push_back(l);
      if (choices.size() == 0)
        break;
      choices.shuffle();
      planned[choices[0]]++;
      partition_hits[choices[0] / 2 % 2]++;
    end

    count = 0;
    for (int l = 4 * uplink; l < 4 * uplink + 4; l++)
      count += planned[l];
    excess[uplink] += count - 3;
    if (excess[uplink] < lowest[uplink])
      lowest[uplink] = excess[uplink];
  endfunction

  // Load (d) counts each hit in the crossing that it leaves in, at most two
  // per matrix lane and per partition and at most 3m in any m consecutive
  // crossings. staying holds the hits of the crossing before that stay in
  // it. The hits moved into that crossing are planned first, which makes
  // its count final, and then the hits that stay in the next one, leaving
  // room for moved hits in two crossings of five.
  int staying [LANES];

  function automatic void add_leaving_hit(int uplink, time_choice_t choice, ref int partition_hits [2]);
    int choices [$];

    for (int l = 4 * uplink; l < 4 * uplink + 4; l++)
      if (!doubled[l] && planned[l] < 2 && staying[l] < 2 && partition_hits[l / 2 % 2] < 2)
        choices.push_back(l);
    if (choices.size() == 0)
      return;
    choices.shuffle();
    planned[choices[0]]++;
    planned_choices[choices[0]].push_back(choice);
    staying[choices[0]]++;
    partition_hits[choices[0] / 2 % 2]++;
  endfunction

  function automatic void plan_leaving_load(int uplink);
    int room;
    int count;
    int total;
    int partition_hits [2];

    // moved into the crossing before
    partition_hits = '{0, 0};
    for (int l = 4 * uplink; l < 4 * uplink + 4; l++)
      partition_hits[l / 2 % 2] += staying[l];
    room = lowest[uplink] + 3 - excess[uplink] - partition_hits[0] - partition_hits[1];
    count = room <= 0 ? 0 : $urandom_range(99) < 70 ? room : $urandom_range(room);
    for (int h = 0; h < count; h++)
      add_leaving_hit(uplink, TIME_REBIN, partition_hits);
    total = partition_hits[0] + partition_hits[1];
    excess[uplink] += total - 3;
    if (excess[uplink] < lowest[uplink])
      lowest[uplink] = excess[uplink];

    // staying in this crossing
    room = lowest[uplink] + 3 - excess[uplink];
    count = $urandom_range(99) < 70 ? room : $urandom_range(room);
    if ($urandom_range(4) < 2)
      count -= $urandom_range(2, 1);
    partition_hits = '{0, 0};
    for (int l = 4 * uplink; l < 4 * uplink + 4; l++)
      staying[l] = 0;
    for (int h = 0; h < count; h++)
      add_leaving_hit(uplink, TIME_NO_REBIN, partition_hits);
  endfunction

  // The case of a partition's last hit held in its merge register: on each
  // uplink lane six crossings bring 4, 4, 4, 2, 4 and 3 hits, one per matrix
  // lane, then the block runs empty. The lanes of the two short crossings
  // and the hit times change from round to round. The case lies above both
  // limits of the latency bound, so its ages are shown and not checked.
  task automatic limit_case(int round);
    int counts [6] = '{4, 4, 4, 2, 4, 3};

    foreach (counts[c]) begin
      for (int u = 0; u < 2; u++) begin
        int lanes [4];

        lanes = '{4 * u, 4 * u + 1, 4 * u + 2, 4 * u + 3};
        if (counts[c] < 4)
          lanes.shuffle();
        for (int i = 0; i < counts[c]; i++)
          planned[lanes[i]] = 1;
      end
      offer_planned();
    end
    wait_bx(20);
  endtask

  // One load over random crossings, most of them at the limit. Every hit
  // must be transferred by core edge 24 after the bx edge that ends the
  // crossing that it leaves in. A load listed as not met prints its miss,
  // and fails the run only with +strict_limits.
  task automatic limit_load(string name, int lane_most, int slack, bit leaving, bit listed);
    int errors_before;
    int missed_before;
    int moved_before;
    bit late;
    string verdict;

    errors_before = errors;
    missed_before = choice_missed;
    moved_before = scoreboard.rebinned[0] + scoreboard.rebinned[1];
    scoreboard.max_age = '{0, 0};
    for (int u = 0; u < 2; u++) begin
      excess[u] = 0;
      lowest[u] = 0;
    end
    for (int l = 0; l < LANES; l++)
      staying[l] = 0;
    clear_edges();
    edge_check = 1;
    repeat (LIMIT_CROSSINGS) begin
      for (int u = 0; u < 2; u++)
        if (leaving)
          plan_leaving_load(u);
        else
          plan_limit_load(u, lane_most, slack);
      offer_planned();
    end
    wait_bx(1);
    edge_check = 0;
    wait_bx(20);
    for (int u = 0; u < 2; u++)
      $display("%s: uplink %0d sent %0d hits in all, largest age %0d", name, u, scoreboard.delivered[u],
               scoreboard.max_age[u]);
    if (scoreboard.outstanding() > 0)
      fail($sformatf("%s: %0d hits still inside 20 crossings after the load", name, scoreboard.outstanding()));
    if (choice_missed != missed_before)
      fail($sformatf("%s: %0d hits were not moved as planned, so the load may leave its limit", name,
                     choice_missed - missed_before));

    late = edge_late_hits > 0;
    if (late && (!listed || $test$plusargs("strict_limits")))
      fail($sformatf("%s: %0d of %0d hits transferred after core edge %0d, the latest at edge %0d", name,
                     edge_late_hits, edge_hits, LATENCY_EDGES, edge_latest));
    if (errors != errors_before)
      verdict = "FAIL";
    else if (late)
      verdict = "MISS (listed in the interface chapter)";
    else
      verdict = "PASS";
    $display("%s, %0d crossings: %0d hits, %0d moved, %0d transferred after core edge %0d, the latest at edge %0d: %s",
             name, LIMIT_CROSSINGS, edge_hits, scoreboard.rebinned[0] + scoreboard.rebinned[1] - moved_before,
             edge_late_hits, LATENCY_EDGES, edge_latest, verdict);
  endtask

  task automatic run_load_limit();
    configure_standard();
    set_ready(0, 1, 100);
    extra_choice = TIME_ANY;
    for (int l = 0; l < LANES; l++) begin
      planned[l] = 0;
      planned_choices[l].delete();
      doubled[l] = 0;
    end
    scoreboard.max_age = '{0, 0};

    for (int round = 0; round < 16; round++)
      limit_case(round);
    for (int u = 0; u < 2; u++)
      $display("load limit, six crossings: uplink %0d sent %0d hits, largest age %0d", u, scoreboard.delivered[u],
               scoreboard.max_age[u]);

    // the interface chapter lists every load as not meeting core edge 24
    limit_load("load (a), one hit of a crossing per matrix lane and 3m + 2", 1, 2, 0, 1);
    limit_load("load (b), two per matrix lane and per partition and 3m", 2, 0, 0, 1);
    limit_load("load (c), two per matrix lane and per partition and 3m + 3", 2, 3, 0, 1);
    limit_load("load (d), two per matrix lane and per partition and 3m in the crossing left in", 2, 0, 1, 1);
    extra_choice = TIME_NO_REBIN;
  endtask

  // Latency of one crossing's hits on uplink 0 in an idle block. The
  // transfers are counted in core edges from the bx edge that takes the
  // first hit, which ends the crossing, by the clock as well as from the
  // recorded crossing end, and the two must agree.
  bit latency_armed = 0;
  bit latency_started = 0;
  real latency_start_ns = 0.0;
  int latency_hits = 0;
  int latency_last = -1;

  always @(posedge clk_bx)
    if (latency_armed && !latency_started && (mx_valid & mx_ready) != '0) begin
      latency_start_ns = $realtime;
      latency_started = 1;
    end

  always @(posedge clk_core)
    if (latency_armed && latency_started && ul_valid[0] && ul_ready[0]) begin
      latency_last = $rtoi(($realtime - latency_start_ns) / period_ns + 0.5);
      latency_hits++;
    end

  task automatic latency_case(string name, int lanes [4], bit bounded);
    int hits;
    string edges;
    string note;

    hits = 0;
    for (int l = 0; l < 4; l++) begin
      planned[l] = lanes[l];
      hits += lanes[l];
    end
    latency_started = 0;
    latency_hits = 0;
    latency_last = -1;
    latency_armed = 1;
    clear_edges();
    edge_check = 1;
    offer_planned();
    wait_bx(16);
    edge_check = 0;
    latency_armed = 0;

    edges = "";
    foreach (transfer_edges[i])
      edges = {edges, $sformatf(" %0d", transfer_edges[i])};
    note = bounded ? "" : " (no bound stated at this close delay)";
    $display("latency, %s: %0d hits, transferred at core edges%s, the clock gives %0d for the last%s", name,
             edge_hits, edges, latency_last, note);
    if (latency_hits != hits || edge_hits != hits)
      fail($sformatf("latency, %s: %0d and %0d hits seen, expected %0d", name, latency_hits, edge_hits, hits));
    if (edge_latest != latency_last)
      fail($sformatf("latency, %s: the recorded crossing end gives core edge %0d for the last transfer, the clock %0d",
                     name, edge_latest, latency_last));
    if (bounded && edge_latest > LATENCY_EDGES)
      fail($sformatf("latency, %s: the last hit is transferred at core edge %0d, after edge %0d", name, edge_latest,
                     LATENCY_EDGES));
    wait_bx(30);
  endtask

  task automatic run_latency();
    configure_standard();
    set_ready(0, 1, 100);
    extra_choice = TIME_NO_REBIN;
    for (int l = 0; l < LANES; l++) begin
      planned[l] = 0;
      planned_choices[l].delete();
      doubled[l] = 0;
    end
    wait_bx(30);

    age_check = 1;
    latency_case("one hit on mx0", '{1, 0, 0, 0}, 1);
    latency_case("one hit on mx3", '{0, 0, 0, 1}, 1);
    latency_case("one hit on each lane", '{1, 1, 1, 1}, 1);
    latency_case("two hits on mx0", '{2, 0, 1, 1}, 1);
    latency_case("two hits on mx0 and on mx2", '{2, 0, 2, 0}, 1);
    age_check = 0;

    // the latency is bounded at close delay 2 alone
    for (int delay = 3; delay <= 8; delay++) begin
      reg_write(TARGET_TOP, REG_CLOSE, 16'(delay));
      wait_downlink_idle();
      wait_bx(30);
      latency_case($sformatf("one hit on mx0, close delay %0d", delay), '{1, 0, 0, 0}, 0);
    end
    reg_write(TARGET_TOP, REG_CLOSE, 16'd2);
    wait_downlink_idle();
  endtask

  // Uplink 1 is held until mx4 to mx7 wait at their ports, and three BC0s
  // pass, with headers at E, E + 6 and E + 8. The waiting words keep the
  // sequence numbers of their first offers, so none is late. The uplink runs
  // for a few cycles, so that the partitions take the waiting words, and is
  // held again until Q has passed the sequence numbers that the last row
  // would give them.
  task automatic last_row_case();
    int bc0_seen;
    int waited_before;
    int held_edges;
    int lost;
    logic [15:0] late;

    set_ready(0, 1, 100);
    set_lanes(0, 3, 30, 1);
    set_lanes(4, 7, 100, 1);
    wait_downlink_idle();
    clear_late();
    wait_count(10);
    hold_uplink(1, 1);
    held_edges = 0;
    for (int i = 0; i < 200 && held_edges < 8; i++) begin
      wait_bx(1);
      held_edges = mx_ready[4] ? 0 : held_edges + 1;
    end
    waited_before = waited_past_counts;
    bc0_seen = bc0_count;
    send_bc0();
    send_idle(4);
    send_bc0();
    send_bc0();
    for (int i = 0; i < 30 && bc0_count < bc0_seen + 3; i++)
      wait_bx(1);
    if (waited_past_counts == waited_before)
      fail("last row: no word waited at its port across three BC0s");
    wait_bx(4);
    set_ready(1, 1, 100);
    wait_core(12);
    hold_uplink(1, 1);
    wait_bx(70);
    set_ready(1, 1, 100);
    wait_bx(100);
    drain();
    lost = pending_on(1);
    read_register(TARGET_TOP, REG_LATE1, late);
    $display("last row, three BC0s with uplink 1 held: %0d words waited through them, LATE1 %0d, %0d hits not sent",
             waited_past_counts - waited_before, late, lost);
    if (lost > 0)
      fail($sformatf("last row, three BC0s with uplink 1 held: %0d hits did not leave", lost));
    if (late != 0)
      fail($sformatf("last row, three BC0s with uplink 1 held: LATE1 is %0d, expected 0", late));
  endtask

  // Lanes offer 0.3 to 1 hit per bx in their own crossings, the uplinks
  // stall for up to 200 cycles at random, and BC0s come at random counts,
  // some back to back. Only words that the lane tag mapping gives no known
  // count may be late.
  task automatic last_row_random(int round);
    int stall_left [2];

    for (int l = 0; l < LANES; l++)
      set_lanes(l, l, $urandom_range(30, 100), 1);
    stall_left = '{0, 0};
    set_ready(0, 1, 100);
    repeat (500) begin
      for (int u = 0; u < 2; u++) begin
        if (stall_left[u] == 0 && $urandom_range(99) < 3) begin
          stall_left[u] = $urandom_range(7, 67);
          hold_uplink(u, u);
        end else if (stall_left[u] > 0) begin
          stall_left[u]--;
          if (stall_left[u] == 0)
            set_ready(u, u, 100);
        end
      end
      if (downlink_words.size() == 0 && $urandom_range(99) < 4)
        repeat ($urandom_range(1, 3)) begin
          send_bc0();
          send_idle($urandom_range(1) ? 0 : $urandom_range(6));
        end
      wait_bx(1);
    end
    set_ready(0, 1, 100);
    drain();
  endtask

  task automatic run_last_row();
    configure_standard();
    last_row_case();
    for (int round = 0; round < 6; round++)
      last_row_random(round);
    $display("last row: %0d words waited through three BC0s, %0d words marked at their first offer taken",
             waited_past_counts, marked_taken);
  endtask

  // Every hit taken on the uplinks after the edge given has left, in
  // crossing order, and both LATE counters read 0.
  task automatic check_long_wait(string name, longint from_edge, int errors_before, int taken_before,
                                 int order_before);
    logic [15:0] late [2];
    int lost;
    int disorder;

    drain();
    lost = pending_on(0, from_edge) + pending_on(1, from_edge);
    disorder = scoreboard.out_of_order[0] + scoreboard.out_of_order[1] - order_before;
    read_register(TARGET_TOP, REG_LATE0, late[0]);
    read_register(TARGET_TOP, REG_LATE1, late[1]);
    if (lost > 0)
      fail($sformatf("%s: %0d hits did not leave", name, lost));
    if (late[0] != 0 || late[1] != 0)
      fail($sformatf("%s: LATE0 reads %0d and LATE1 %0d, expected 0", name, late[0], late[1]));
    $display("%s: %0d hits taken, %0d not sent, LATE0 %0d, LATE1 %0d, %0d sent after a later crossing: %s", name,
             taken[0] + taken[1] - taken_before, lost, late[0], late[1], disorder,
             errors == errors_before && disorder == 0 ? "PASS" : "FAIL");
  endtask

  // A core reset of 2,110 bx edges while the crossing counter runs on. mx0
  // offers a hit of the crossing then current 30 bx edges after the reset
  // falls, and mx1 one 2,060 crossings newer 2,090 edges after it. Both wait
  // at their ports until the reset ends, and the older must leave first.
  // Lanes 0 to 3 then send for 300 crossings.
  task automatic long_wait_reset();
    string name;
    longint from_edge;
    int errors_before;
    int taken_before;
    int order_before;
    logic [11:0] tags [2];
    int opened;

    name = "long wait, core reset of 2110 bx edges";
    drain();
    clear_late();
    errors_before = errors;
    taken_before = taken[0] + taken[1];
    order_before = scoreboard.out_of_order[0] + scoreboard.out_of_order[1];
    from_edge = bx_edge;

    rst_core_n = 0;
    wait_bx(29);
    lane_extra[0] = 1;
    wait_bx(2060);
    lane_extra[1] = 1;
    wait_bx(21);
    if (lane_queue[0].size() != 1 || lane_queue[1].size() != 1)
      fail($sformatf("%s: mx0 and mx1 hold %0d and %0d hits at the end of the reset, expected 1 each", name,
                     lane_queue[0].size(), lane_queue[1].size()));
    else begin
      tags[0] = lane_tag(lane_queue[0][0].word);
      tags[1] = lane_tag(lane_queue[1][0].word);
    end
    rst_core_n = 1;

    for (opened = 0; opened < 20 && !mx_ready[0]; opened++)
      wait_bx(1);
    set_lanes(0, 3, 30, 1);
    wait_bx(300);
    set_lanes(0, 3, 0, 1);
    $display("%s: mx0 waited with crossing %0d and mx1 with crossing %0d, ready again %0d bx edges after the release",
             name, tags[0], tags[1], opened);
    check_long_wait(name, from_edge, errors_before, taken_before, order_before);
  endtask

  // Uplink 0 is held for 4,110 bx edges. mx0 and mx1 send 0.02 hit per bx,
  // mx2 and mx3 nothing and mx4 to mx7 0.2, each hit in its own crossing.
  // mx0 and mx1 also send in each of the first 20 crossings of the stall.
  // The reorder slots take the first eight crossings of these hits, and the
  // rest stay inside partition 0, so that it settles about 1,024 crossings
  // in. mx0 and mx1 are quiet from 600 crossings into the stall until mx0
  // offers a hit 1,263 crossings in and mx1 one 48 crossings after the
  // stall, 2,895 crossings newer. Both wait at their ports, and the older
  // must leave first.
  task automatic long_wait_stall();
    string name;
    longint from_edge;
    longint stall_edge;
    int errors_before;
    int taken_before;
    int order_before;
    lane_entry waiting [2];

    name = "long wait, uplink 0 held for 4110 bx edges";
    drain();
    clear_late();
    errors_before = errors;
    taken_before = taken[0] + taken[1];
    order_before = scoreboard.out_of_order[0] + scoreboard.out_of_order[1];
    from_edge = bx_edge;

    set_lanes(0, 1, 2, 1);
    set_lanes(2, 3, 0, 1);
    set_lanes(4, 7, 20, 1);
    wait_bx(50);
    hold_uplink(0, 0);
    stall_edge = bx_edge;
    set_lanes(0, 1, 100, 1);
    wait_bx(20);
    set_lanes(0, 1, 2, 1);
    wait_bx(580);
    set_lanes(0, 1, 0, 1);
    wait_bx(662);
    if (lane_queue[0].size() != 0)
      fail($sformatf("%s: mx0 still offers an earlier hit 1262 crossings into the stall", name));
    lane_extra[0] = 1;
    wait_bx(1);
    waiting[0] = lane_queue[0][$];
    wait_bx(2847);
    set_ready(0, 0, 100);
    wait_bx(47);
    if (lane_queue[1].size() != 0)
      fail($sformatf("%s: mx1 still offers an earlier hit 47 crossings after the stall", name));
    lane_extra[1] = 1;
    wait_bx(1);
    waiting[1] = lane_queue[1][$];
    set_lanes(0, 1, 2, 1);
    wait_bx(252);
    set_lanes(0, 7, 0, 1);
    drain();
    for (int l = 0; l < 2; l++)
      if (waiting[l].accept_edge == 0)
        fail($sformatf("%s: the word of mx%0d was not taken", name, l));
    $display("%s: mx0 offered crossing %0d and mx1 crossing %0d, %0d crossings newer", name,
             lane_tag(waiting[0].word), lane_tag(waiting[1].word), 12'(lane_tag(waiting[1].word) - lane_tag(waiting[0].word)));
    for (int l = 0; l < 2; l++)
      $display("%s: the word of mx%0d was first offered %0d bx edges after the stall began and taken %0d edges later",
               name, l, waiting[l].offer_edge - stall_edge, waiting[l].accept_edge - waiting[l].offer_edge);
    check_long_wait(name, from_edge, errors_before, taken_before, order_before);
  endtask

  // A BC0 every 3,564 crossings, lanes 0 to 3 at 0.5 hit per bx and lanes 4
  // to 7 at 0.2, each hit in its own crossing, and uplink 0 held for 10,000
  // bx edges from 3,000 crossings after the first BC0. The words that wait
  // at the ports of mx0 to mx3 through the stall see three BC0s, and every
  // hit must still leave, in crossing order.
  task automatic long_wait_bc0();
    string name;
    longint from_edge;
    int errors_before;
    int taken_before;
    int order_before;
    int bc0_seen;
    int waited_before;

    name = "long wait, uplink 0 held for 10000 bx edges through BC0s";
    drain();
    clear_late();
    errors_before = errors;
    taken_before = taken[0] + taken[1];
    order_before = scoreboard.out_of_order[0] + scoreboard.out_of_order[1];
    waited_before = waited_past_counts;
    from_edge = bx_edge;
    bc0_seen = bc0_count;

    send_bc0();
    set_lanes(0, 3, 50, 1);
    set_lanes(4, 7, 20, 1);
    for (int i = 0; i < 14500; i++) begin
      if (i == 3000)
        hold_uplink(0, 0);
      if (i == 13000)
        set_ready(0, 0, 100);
      if (counter.value == 12'(ORBIT - 4) && downlink_words.size() == 0)
        send_bc0();
      wait_bx(1);
    end
    set_lanes(0, 7, 0, 1);
    $display("%s: %0d BC0s, %0d words waited at their ports through three of them", name, bc0_count - bc0_seen,
             waited_past_counts - waited_before);
    if (waited_past_counts == waited_before)
      fail($sformatf("%s: no word waited at its port through three BC0s", name));
    check_long_wait(name, from_edge, errors_before, taken_before, order_before);
  endtask

  // Uplink 0 held for 2,600 bx edges. mx0 sends a hit in every crossing
  // until u_part0 is full, so that its next hit waits at the port from early
  // in the stall and becomes old, and mx2 sends one hit into u_part1 560
  // crossings into the stall. The port word is the older of the two and must
  // leave first, although its age passes 1,984 crossings: only a core reset
  // stops the age of a waiting word.
  task automatic long_wait_age();
    string name;
    longint from_edge;
    int errors_before;
    int taken_before;
    int order_before;

    name = "long wait, an old port word through an uplink stall of 2,600 bx edges";
    drain();
    clear_late();
    errors_before = errors;
    taken_before = taken[0] + taken[1];
    order_before = scoreboard.out_of_order[0] + scoreboard.out_of_order[1];
    from_edge = bx_edge;

    set_lanes(0, 7, 0, 1);
    hold_uplink(0, 0);
    set_lanes(0, 0, 100, 1);
    wait_bx(60);
    set_lanes(0, 0, 0, 1);
    if (lane_queue[0].size() == 0)
      fail($sformatf("%s: no hit of mx0 waits at its port", name));
    wait_bx(500);
    push_hit(2, TIME_ANY);
    wait_bx(2040);
    set_ready(0, 0, 100);
    check_long_wait(name, from_edge, errors_before, taken_before, order_before);
  endtask

  task automatic run_long_wait();
    configure_standard();
    set_ready(0, 1, 100);
    long_wait_reset();
    long_wait_stall();
    long_wait_bc0();
    long_wait_age();
  endtask

  // Uplink 0 is held while mx0 sends a hit in every crossing until its
  // lane stalls, so that u_part0 holds its earliest hits, lane 0's head and
  // skid entry are full and its next hit waits at the port. mx1's first
  // hit comes 13 crossings after the stall and enters its head, and mx1 then
  // sends nothing. The partition settles about 1,024 crossings after its
  // oldest hit, with the word of mx0 waiting. Every hit must leave, in
  // crossing order, once the uplink runs again.
  task automatic run_settle_deadlock();
    string name;
    longint from_edge;
    int errors_before;
    int taken_before;
    int order_before;
    int stalled;
    logic [11:0] waiting_tag;
    logic [11:0] lane1_tag;

    name = "settle deadlock, a port word waiting behind a full lane at the settle edge";
    configure_standard();
    set_ready(0, 1, 100);
    drain();
    clear_late();
    errors_before = errors;
    taken_before = taken[0] + taken[1];
    order_before = scoreboard.out_of_order[0] + scoreboard.out_of_order[1];
    from_edge = bx_edge;

    hold_uplink(0, 0);
    lane_every[0] = 1;
    lane_depth[0] = 1;
    stalled = 0;
    for (int i = 0; i < 400 && stalled < 4; i++) begin
      wait_bx(1);
      stalled = mx_valid[0] && !mx_ready[0] ? stalled + 1 : 0;
    end
    if (stalled < 4 || lane_queue[0].size() == 0) begin
      fail($sformatf("%s: mx0 never stalled", name));
      return;
    end
    lane_every[0] = 0;
    waiting_tag = lane_tag(lane_queue[0][0].word);
    wait_bx(13);
    lane1_tag = counter.value;
    push_tagged_hit(1, lane1_tag);
    wait_bx(1300);
    if (lane_queue[0].size() != 1 || lane_tag(lane_queue[0][0].word) != waiting_tag)
      fail($sformatf("%s: the word of mx0 with crossing %0d no longer waits at its port before the uplink runs", name,
                     waiting_tag));
    set_ready(0, 0, 100);
    wait_bx(300);
    $display("%s: mx0 waited with crossing %0d, mx1 sent crossing %0d", name, waiting_tag, lane1_tag);
    check_long_wait(name, from_edge, errors_before, taken_before, order_before);
  endtask

  // u_part0 takes hits from mx0 and mx1 at 0.02 hit per bx each, in their
  // own crossings, u_part1 and uplink 1's lanes are idle, and uplink 0 is
  // held for 4,110 bx edges, then for 4,097, so that u_part0 settles holding
  // hits of about 1,024 crossings. After each stall mx2 and mx3 send 0.3 hit
  // per bx and mx0 and mx1 go on, for 300 crossings. The new hits of u_part1
  // carry the sequence numbers of held crossings one pass earlier. Every hit
  // must leave, in crossing order.
  task automatic idle_partition_case(int stall);
    string name;
    longint from_edge;
    int errors_before;
    int taken_before;
    int order_before;

    name = $sformatf("idle partition, uplink 0 held for %0d bx edges with u_part1 idle", stall);
    drain();
    clear_late();
    errors_before = errors;
    taken_before = taken[0] + taken[1];
    order_before = scoreboard.out_of_order[0] + scoreboard.out_of_order[1];
    from_edge = bx_edge;

    set_lanes(0, 1, 2, 1);
    wait_bx(50);
    hold_uplink(0, 0);
    wait_bx(stall);
    $display("%s: %0d hits of u_part0 held when the uplink runs again", name, scoreboard.outstanding_in_partition(0));
    set_ready(0, 0, 100);
    set_lanes(2, 3, 30, 1);
    wait_bx(300);
    set_lanes(0, 3, 0, 1);
    check_long_wait(name, from_edge, errors_before, taken_before, order_before);
  endtask

  task automatic run_idle_partition_stall();
    configure_standard();
    set_ready(0, 1, 100);
    idle_partition_case(4110);
    idle_partition_case(4097);
  endtask

  // Exact crossing numbers and long waits (tests long_reset_wait,
  // bc0_burst, bc0_hold and orbit_stall). Each hit must leave with its own
  // tag as its crossing, or a hit moved to the crossing before with the
  // number that crossing had, whatever BC0s and crossings lie in its life;
  // none may be lost or late, and each uplink keeps crossing order. The
  // scoreboard judges the crossing of every word (wrong_crossing counts the
  // words of a pending hit that carry another one), and check_exact sums up.
  int exact_errors_before;
  int exact_taken_before;
  int exact_order_before;
  int exact_wrong_before [2];
  int exact_wrong_listed;
  longint exact_from_edge;

  task automatic start_exact();
    drain();
    clear_late();
    exact_errors_before = errors;
    exact_taken_before = taken[0] + taken[1];
    exact_order_before = scoreboard.out_of_order[0] + scoreboard.out_of_order[1];
    for (int u = 0; u < 2; u++)
      exact_wrong_before[u] = scoreboard.wrong_crossing[u];
    exact_wrong_listed = scoreboard.wrong_tag.size();
    exact_from_edge = bx_edge;
  endtask

  task automatic check_exact(string name);
    int wrong [2];

    check_long_wait(name, exact_from_edge, exact_errors_before, exact_taken_before, exact_order_before);
    for (int u = 0; u < 2; u++)
      wrong[u] = scoreboard.wrong_crossing[u] - exact_wrong_before[u];
    $display("%s: %0d and %0d hits left uplinks 0 and 1 with a wrong crossing", name, wrong[0], wrong[1]);
    for (int u = 0; u < 2; u++)
      if (wrong[u] > 0) begin
        int first;
        int last;

        first = -1;
        last = -1;
        for (int i = exact_wrong_listed; i < scoreboard.wrong_tag.size(); i++)
          if (scoreboard.wrong_uplink[i] == u) begin
            if (first < 0)
              first = i;
            last = i;
          end
        $display("%s: uplink %0d, first wrong word of tag %0d sent with crossing %0d for %0d, last of tag %0d with %0d for %0d",
                 name, u, scoreboard.wrong_tag[first], scoreboard.wrong_sent[first], scoreboard.wrong_expected[first],
                 scoreboard.wrong_tag[last], scoreboard.wrong_sent[last], scoreboard.wrong_expected[last]);
      end
    if (wrong[0] + wrong[1] > 0)
      fail($sformatf("%s: %0d hits left uplink 0 and %0d uplink 1 with a crossing other than their own", name,
                     wrong[0], wrong[1]));
  endtask

  // a hit taken from the entry given that has not left
  function automatic bit entry_pending(int lane, lane_entry entry);
    foreach (scoreboard.hits[i])
      if (scoreboard.hits[i].lane == lane && scoreboard.hits[i].lane_word == entry.word
          && scoreboard.hits[i].accept_edge == entry.accept_edge)
        return scoreboard.pending(scoreboard.hits[i]);
    return 0;
  endfunction

  // A core reset of 4,310 bx edges, counted from edge 0, the first at which
  // rst_core_n is low, while the crossing counter runs on. mx0 first offers
  // a word of the crossing that ends at edge 30, and mx1 one of the crossing
  // that ends at the edge given, 4,080 or 2,780 crossings newer. Both wait at
  // their ports, mx0's word old, until rst_core_n rises before edge 4,310.
  // From 12 bx edges later mx0 to mx3 send 0.3 hit per bx for 300
  // crossings, each hit in its own crossing. Both waiting words must leave,
  // mx0's first, none late and none lost. With partitions at 4 the lanes of
  // every partition wait in the same way, so that each partition's age stop
  // is judged; the old words all carry the same crossing.
  task automatic long_reset_case(int second_offer, int partitions = 1);
    string name;
    lane_entry waiting [LANES];
    int lanes;

    lanes = 2 * partitions;
    name = $sformatf("long reset wait, core reset of 4310 bx edges, mx1 offered at edge %0d%s", second_offer,
                     partitions > 1 ? ", every partition" : "");
    start_exact();
    set_ready(0, 1, 100);
    rst_core_n = 0;
    wait_bx(29);
    for (int l = 0; l < lanes; l += 2)
      lane_extra[l] = 1;
    wait_bx(1);
    for (int l = 0; l < lanes; l += 2)
      waiting[l] = lane_queue[l][$];
    wait_bx(second_offer - 31);
    for (int l = 1; l < lanes; l += 2)
      lane_extra[l] = 1;
    wait_bx(1);
    for (int l = 1; l < lanes; l += 2)
      waiting[l] = lane_queue[l][$];
    wait_bx(4310 - second_offer);
    for (int l = 0; l < lanes; l++)
      if (lane_queue[l].size() != 1 || !waiting[l].offered)
        fail($sformatf("%s: mx%0d holds %0d words at the end of the reset, expected its one waiting word", name, l,
                       lane_queue[l].size()));
    rst_core_n = 1;
    wait_bx(11);
    set_lanes(0, 3, 30, 1);
    wait_bx(300);
    set_lanes(0, 3, 0, 1);
    drain();
    $display("%s: mx0 offered crossing %0d at bx edge %0d, mx1 crossing %0d at edge %0d, taken at edges %0d and %0d",
             name, lane_tag(waiting[0].word), waiting[0].offer_edge - exact_from_edge - 1,
             lane_tag(waiting[1].word), waiting[1].offer_edge - exact_from_edge - 1,
             waiting[0].accept_edge - exact_from_edge - 1, waiting[1].accept_edge - exact_from_edge - 1);
    for (int l = 0; l < lanes; l++)
      if (waiting[l].accept_edge == 0)
        fail($sformatf("%s: the waiting word of mx%0d was not taken", name, l));
      else if (entry_pending(l, waiting[l]))
        fail($sformatf("%s: the waiting word of mx%0d (crossing %0d) was taken and did not leave", name, l,
                       lane_tag(waiting[l].word)));
    check_exact(name);
  endtask

  task automatic run_long_reset_wait();
    configure_standard();
    set_ready(0, 1, 100);
    long_reset_case(4110);
    long_reset_case(2810);
    long_reset_case(4110, PARTITIONS);
  endtask

  // a downlink word outside a packet, other than the sync word
  function automatic void send_noise();
    logic [15:0] word;

    word = 16'($urandom);
    if (word == SYNC_WORD)
      word = 16'h0000;
    downlink_words.push_back(word);
    downlink_owners.push_back(null);
    downlink_positions.push_back(0);
  endfunction

  // 150 BC0 packets in a row, with a noise word between about half of them,
  // so that the count restarts every second or third crossing, while every
  // lane sends in 30% to 90% of crossings, each hit in its own crossing.
  task automatic run_bc0_burst();
    string name;
    int bc0_seen;
    int noise;

    name = "BC0 burst, 150 BC0 packets in a row";
    configure_standard();
    set_ready(0, 1, 100);
    start_exact();
    for (int l = 0; l < LANES; l++)
      set_lanes(l, l, 30 + $urandom_range(60), 1);
    $display("%s: mx0 to mx7 send in %0d %0d %0d %0d %0d %0d %0d %0d percent of crossings", name, lane_rate[0],
             lane_rate[1], lane_rate[2], lane_rate[3], lane_rate[4], lane_rate[5], lane_rate[6], lane_rate[7]);
    wait_bx(20);
    bc0_seen = bc0_count;
    noise = 0;
    for (int i = 0; i < 150; i++) begin
      send_bc0();
      if (i < 149 && $urandom_range(1) == 1) begin
        send_noise();
        noise++;
      end
    end
    // the lanes go on for ten crossings after the last restart
    while (downlink_words.size() > 0)
      wait_bx(1);
    wait_bx(14);
    set_lanes(0, 7, 0, 1);
    if (bc0_count - bc0_seen != 150)
      fail($sformatf("%s: the counter restarted %0d times, expected 150", name, bc0_count - bc0_seen));
    $display("%s: %0d restarts, %0d noise words between packets, %0d hits taken", name, bc0_count - bc0_seen, noise,
             taken[0] + taken[1] - exact_taken_before);
    check_exact(name);
  endtask

  // Tags near 2,600 with no BC0 since the last bx reset. Edges are counted
  // from edge 0, the first at which ul0_ready is 0. mx0 offers a word at
  // every edge from 2 to 58, of the crossing that ends there (2615 to 2671),
  // and one of 2672 from edge 59, which waits. The downlink carries three
  // BC0 packets back to back at edges 62 to 67, so the count restarts three
  // times two crossings apart, and ul0_ready rises at edge 76. ul1_ready
  // stays 1 and the other lanes are idle.
  task automatic run_bc0_hold();
    string name;
    int bc0_seen;
    longint zero_edge;
    lane_entry last;

    name = "BC0s with uplink 0 held";
    configure_standard();
    // every one of the 58 words has a strobe, so all of them leave
    nostrobe_percent = 0;
    set_ready(0, 1, 100);
    set_lanes(0, 7, 0, 1);
    drain();
    if (!(counter.restart_flag && counter.previous_length == 13'd4096 && counter.earlier_length == 0
          && counter.value < 12'd2500)) begin
      rst_bx_n = 0;
      wait_bx(4);
      rst_bx_n = 1;
      wait_bx(10);
    end
    start_exact();
    wait_count(2613);
    hold_uplink(0, 0);
    zero_edge = bx_edge + 1;
    wait_bx(1);
    lane_every[0] = 1;
    lane_depth[0] = 1;
    wait_bx(58);
    lane_every[0] = 0;
    last = lane_queue[0].size() > 0 ? lane_queue[0][$] : null;
    while (bx_edge < zero_edge + 60)
      wait_bx(1);
    @(posedge clk_bx);
    #1;
    if (downlink_words.size() != 0)
      fail($sformatf("%s: the downlink was busy before the BC0s", name));
    bc0_seen = bc0_count;
    repeat (3)
      send_bc0();
    while (bx_edge < zero_edge + 75)
      wait_bx(1);
    set_ready(0, 0, 100);
    if (bc0_count - bc0_seen != 3 || bc0_header_edge != zero_edge + 67)
      fail($sformatf("%s: %0d restarts, the last header at edge %0d, expected 3 and 67", name, bc0_count - bc0_seen,
                     bc0_header_edge - zero_edge));
    wait_bx(100);
    $display("%s: mx0 offered tags %0d to %0d, the last from edge %0d, taken at edge %0d; %0d hits taken",
             name, 12'd2615, last == null ? 0 : lane_tag(last.word), last == null ? 0 : last.offer_edge - zero_edge,
             last == null ? 0 : last.accept_edge - zero_edge, taken[0] + taken[1] - exact_taken_before);
    check_exact(name);
  endtask

  // A BC0 every 3,564 crossings; mx0 to mx3 send 0.5 hit per bx and mx4 to
  // mx7 0.2, each hit in its own crossing, and ul0_ready is 0 for 10,000 bx
  // edges from 3,000 crossings after the first BC0, so that held hits see
  // three BC0s and more than 4,096 crossings. Traffic stops 100 bx edges
  // after the stall.
  task automatic run_orbit_stall();
    string name;
    int bc0_seen;
    int waited_before;

    name = "orbit stall, uplink 0 held for 10000 bx edges through BC0s";
    configure_standard();
    set_ready(0, 1, 100);
    start_exact();
    bc0_seen = bc0_count;
    waited_before = waited_past_counts;
    send_bc0();
    set_lanes(0, 3, 50, 1);
    set_lanes(4, 7, 20, 1);
    for (int i = 0; i < 13100; i++) begin
      if (i == 3000)
        hold_uplink(0, 0);
      if (i == 13000)
        set_ready(0, 0, 100);
      if (counter.value == 12'(ORBIT - 4) && downlink_words.size() == 0)
        send_bc0();
      wait_bx(1);
    end
    set_lanes(0, 7, 0, 1);
    $display("%s: %0d BC0s, %0d words waited at their ports through three of them", name, bc0_count - bc0_seen,
             waited_past_counts - waited_before);
    check_exact(name);
  endtask

  // a run names one test or several, separated by commas, which run in turn
  function automatic void split_names(string text, ref string names [$]);
    int start;

    start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  initial begin
    string names [$];

    foreach (mx_data[l])
      mx_data[l] = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_rate[l] = 0;
      lane_every[l] = 0;
      lane_depth[l] = 1;
      lane_extra[l] = 0;
      last_accept_edge[l] = 0;
    end
    set_ready(0, 1, 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    // both resets from time zero, released between edges
    wait_bx(4);
    #(3.0);
    rst_bx_n = 1;
    wait_bx(2);
    rst_core_n = 1;
    wait_bx(8);
    for (int l = 0; l < LANES; l++)
      if (!mx_ready[l])
        fail($sformatf("mx%0d_ready is still 0 eight bx edges after the resets ended", l));

    split_names(test_name, names);
    foreach (names[i]) begin
      if (i > 0)
        drain();
      case (names[i])
        "workload": run_workload();
        "idle": run_idle();
        "uneven": run_uneven();
        "burst": run_burst();
        "backpressure": run_backpressure();
        "reset_core": run_reset(1);
        "reset_bx": run_reset(0);
        "config": run_config();
        "bc0": run_bc0();
        "sparse": run_sparse();
        "close": run_close();
        "gap": run_gap();
        "uplink_stall": run_uplink_stall();
        "load_limit": run_load_limit();
        "latency": run_latency();
        "last_row": run_last_row();
        "reset_traffic": run_reset_traffic();
        "long_stall": run_long_stall();
        "wrap": run_wrap();
        "long_wait": run_long_wait();
        "settle_deadlock": run_settle_deadlock();
        "idle_partition_stall": run_idle_partition_stall();
        "late_train": run_late_train();
        "long_reset_wait": run_long_reset_wait();
        "bc0_burst": run_bc0_burst();
        "bc0_hold": run_bc0_hold();
        "orbit_stall": run_orbit_stall();
        default: fail($sformatf("unknown test %s", names[i]));
      endcase
    end
    finish_run(test_name != "idle");
  end

endmodule
