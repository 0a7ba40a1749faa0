`timescale 1ns/1ps

module hit_partition_tb;

  import hit_model_pkg::*;

  localparam real DRIVE_DELAY_NS = 1.0;
  localparam int DRAIN_QUIET_CYCLES = 60;
  localparam int DRAIN_LIMIT_CYCLES = 20000;
  localparam int HYPOTHESIS_LIMIT = 256;
  localparam int ERROR_PRINT_LIMIT = 3;

  typedef struct {
    logic [47:0] word;
    int lane;
    longint offer_edge;
    longint accept_edge;
    int generation;
    bit past_counts;
    logic [11:0] tag;
    logic [12:0] crossing;
  } hit_record;

  typedef struct {
    logic [5:0][15:0] words;
    int count;
    longint last_edge;
  } command_record;

  typedef struct {
    logic [11:0] tag;
    int lane;
    longint accept_edge;
    longint leave_edge;
    bit late;
  } departure_record;

  typedef struct {
    longint edge_number;
    logic [11:0] oldest;
  } progress_sample;

  // ports
  logic clk_core;
  logic clk_bx;
  logic rst_core_n;
  logic rst_bx_n;
  logic bc0;
  logic sequence_wrap;
  logic [47:0] mx0_data;
  logic [47:0] mx1_data;
  logic mx0_valid;
  logic mx1_valid;
  wire mx0_ready;
  wire mx1_ready;
  wire [47:0] out_data;
  wire [12:0] out_crossing_pins;
  wire out_valid;
  wire out_late;
  logic out_ready;
  wire [11:0] out_oldest;
  wire out_oldest_valid;
  logic cfg_valid;
  logic [15:0] cfg_data;
  wire [15:0] cfg_rdata;
  wire wake;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  hit_partition dut (
    .clk_core(clk_core),
    .clk_bx(clk_bx),
    .rst_core_n(rst_core_n),
    .rst_bx_n(rst_bx_n),
    .bc0(bc0),
    .sequence_wrap(sequence_wrap),
    .mx0_data(mx0_data),
    .mx0_valid(mx0_valid),
    .mx0_ready(mx0_ready),
    .mx1_data(mx1_data),
    .mx1_valid(mx1_valid),
    .mx1_ready(mx1_ready),
    .out_data(out_data),
    .out_crossing(out_crossing_pins),
    .out_valid(out_valid),
    .out_late(out_late),
    .out_ready(out_ready),
    .out_oldest(out_oldest),
    .out_oldest_valid(out_oldest_valid),
    .cfg_valid(cfg_valid),
    .cfg_data(cfg_data),
    .cfg_rdata(cfg_rdata),
    .wake(wake),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Only the bc0 run sends BC0s. In the other runs every base stays 0 and every
  // lane tag maps to itself.
  logic bc0_value = 0;
  logic wrap_value = 0;

  assign bc0 = bc0_value;
  assign sequence_wrap = wrap_value;

  // clocks
  // edge_index counts core rising edges, and every third one (index mod 3 = 0) is a bx edge
  real period_ns;
  longint edge_index;

  initial begin
    period_ns = 8.333;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 0;
    clk_bx = 0;
    edge_index = -1;
    #(period_ns);
    forever begin
      edge_index++;
      clk_core = 1;
      if (edge_index % 3 == 0)
        clk_bx = 1;
      #(period_ns / 2);
      clk_core = 0;
      if (edge_index % 3 == 1)
        clk_bx = 0;
      #(period_ns / 2);
    end
  end

  // errors, a few printed of each kind
  int error_count;
  int errors_by_kind [string];

  function automatic void fail(string kind, string message);
    error_count++;
    if (!errors_by_kind.exists(kind))
      errors_by_kind[kind] = 0;
    errors_by_kind[kind]++;
    if (errors_by_kind[kind] <= ERROR_PRINT_LIMIT)
      $display("BENCH FAIL at %0.1f ns, core edge %0d: %s", $realtime, edge_index, message);
  endfunction

  function automatic string describe_crossing(logic [12:0] crossing);
    return $sformatf("%b:%0d", crossing[12], crossing[11:0]);
  endfunction

  function automatic string describe_out(logic [47:0] word);
    return $sformatf("%012h (crossing %0d column %0d row %0d tot %0d time %0d)", word, out_crossing(word),
                     out_column(word), out_row(word), out_tot(word), out_time(word));
  endfunction

  // scoreboard state
  hit_record pending [2][$];
  command_record commands [$];
  partition_model hypotheses [$];
  int hypothesis_applied [$];
  partition_model shadow;
  int generation;
  int inside_count;
  int late_inside;
  int dropped_inside;
  hit_record reset_discards [$];
  longint last_activity_edge;
  bit checking;
  bit status_uncertain;
  longint accepted_hits;
  longint output_hits;
  longint discarded_hits;

  // what each lane sent, while a test records it
  typedef struct {
    logic [11:0] number;
    logic [12:0] crossing;
    bit late;
  } crossing_record;

  bit logging_crossings = 0;
  crossing_record crossing_log [2][$];

  // progress and wake history
  departure_record departures [$];
  progress_sample oldest_samples [$];
  bit [3:0] surely_held_recent;
  bit [3:0] live_held_recent;
  longint last_live_accept_edge [2];
  bit [2:0] maybe_held_recent;
  bit [2:0] dropped_recent;
  bit [3:0] wake_recent;
  bit [2:0] shown_recent;
  bit [2:0] owed_recent;
  bit [2:0] owed_port_recent;
  int history_length;
  longint reciprocal_settled_edge;

  // Settling as the ports show it, begun at the earliest edge the rule allows
  // and ended at the latest (possible), or begun at the latest and ended at
  // the earliest (sure). A word waiting at a port of a settling partition
  // counts in progress and wake, and a word kept at the start edge is known
  // only from that edge.
  typedef struct {
    bit possible;
    bit sure;
    bit present [2];
    bit offered [2];
    bit late [2];
    logic [11:0] number [2];
    longint first [2];
    bit old [2];
    bit counted_possible [2];
    bit counted_sure [2];
  } port_sample;

  bit settle_possible;
  bit settle_sure;
  longint settle_first_edge;
  longint settle_sure_edge;
  bit [2:0] live_maybe_recent;
  port_sample port_samples [longint];
  longint settle_starts = 0;

  // throughput measurement
  bit measuring;
  longint counted_cycles;
  longint counted_hits;

  // register read replies, the current one and the one it replaces
  typedef struct {
    bit dynamic;
    longint from_edge;
    longint until_edge;
    logic [7:0] address;
    logic [15:0] values [$];
  } reply_window;

  reply_window replies [2];

  // lanes
  logic [47:0] lane_queue [2][$];
  int lane_gap_percent [2];
  bit lane_accepted [2];
  bit lane_ready_seen [2];
  longint offer_edge [2];
  logic [11:0] lane_crossing [2];
  int out_ready_percent;
  longint last_accept_edge [2];

  // crossing counter copy
  typedef struct {
    logic [11:0] crossing;
    logic [11:0] sequence_number;
    logic [11:0] base;
    logic [11:0] previous_base;
    logic [12:0] previous_length;
    logic [11:0] older_base;
    logic [12:0] older_length;
    logic [11:0] restart_crossing;
    bit restart;
  } counter_state;

  localparam int COUNT_CURRENT = 0;
  localparam int COUNT_PREVIOUS = 1;
  localparam int COUNT_OLDER = 2;
  localparam int COUNT_NONE = 3;

  counter_state counter;
  bit counter_cleared = 0;
  int count_serial = 0;
  int bc0_sent = 0;
  int bc0_busy = 0;

  // crossing number and count of every recent sequence number
  logic [11:0] history_crossing [4096];
  int history_count [4096];

  // the word at each lane port, with the count it was given when first offered
  logic [11:0] port_tag [2];
  int port_count [2];
  logic [11:0] port_number [2];
  int offers_by_count [4];
  int offers_after_wrap;
  int held_moves [4];

  // uplink crossing of each port word, from its first offer, its age in
  // crossings, the bx edges it has waited and the s that the age stop gave it
  localparam int AGE_STOP = 1984;
  logic [12:0] port_crossing [2];
  bit crossing_taken [2];
  int unsigned port_age [2];
  int unsigned port_waited [2];
  bit port_stopped [2];
  logic [11:0] port_stopped_number [2];

  // live hits, tagged from the counter as they are offered
  bit live_traffic = 0;
  bit live_offer [2];
  logic [11:0] live_truth [2];
  int live_age_limit [2];
  bit ordered_lanes = 0;
  bit lane_out_known [2];
  logic [11:0] lane_out [2];

  // A bx reset ends a full count that began at sequence number 0, so the
  // crossings before the reset read as crossing s of that count.
  function automatic void clear_counter();
    if (!counter_cleared) begin
      count_serial++;
      for (int number = 0; number < 4096; number++) begin
        history_crossing[number] = 12'(number);
        history_count[number] = count_serial - 1;
      end
    end
    counter_cleared = 1;
    counter.crossing = 0;
    counter.sequence_number = 0;
    counter.base = 0;
    counter.previous_base = 0;
    counter.previous_length = 13'd4096;
    counter.older_base = 0;
    counter.older_length = 0;
    counter.restart_crossing = 12'd4095;
    counter.restart = 1;
    history_crossing[0] = 0;
    history_count[0] = count_serial;
  endfunction

  function automatic void step_counter(bit restart_now);
    counter_state last = counter;
    counter_cleared = 0;
    counter.sequence_number = last.sequence_number + 12'd1;
    if (restart_now) begin
      count_serial++;
      counter.crossing = 0;
      counter.base = counter.sequence_number;
      counter.previous_base = last.base;
      counter.previous_length = last.restart ? 13'(last.crossing) + 13'd1 : 13'd4096;
      counter.older_base = last.previous_base;
      counter.older_length = last.previous_length;
      counter.restart_crossing = last.crossing;
      counter.restart = 1;
    end else begin
      counter.crossing = last.crossing + 12'd1;
      if (last.crossing == 12'd4095)
        counter.restart = 0;
    end
    history_crossing[counter.sequence_number] = counter.crossing;
    history_count[counter.sequence_number] = count_serial;
  endfunction

  // the latest count in which crossing tag has begun, by the registers as they stand
  function automatic int tag_count(logic [11:0] tag);
    if (tag <= counter.crossing)
      return COUNT_CURRENT;
    if (counter.restart && 13'(tag) < counter.previous_length)
      return COUNT_PREVIOUS;
    if (counter.restart && 13'(tag) < counter.older_length)
      return COUNT_OLDER;
    return counter.restart ? COUNT_NONE : COUNT_CURRENT;
  endfunction

  function automatic logic [11:0] count_number(logic [11:0] tag, int count);
    case (count)
      COUNT_PREVIOUS: return counter.previous_base + tag;
      COUNT_OLDER: return counter.older_base + tag;
      default: return counter.base + tag;
    endcase
  endfunction

  function automatic void note_offer(int lane, logic [47:0] word);
    port_tag[lane] = lane_tag(word);
    port_count[lane] = tag_count(port_tag[lane]);
    port_number[lane] = count_number(port_tag[lane], port_count[lane]);
    port_age[lane] = tag_age(counter.sequence_number, port_number[lane]);
    port_waited[lane] = 0;
    port_stopped[lane] = 0;
    offers_by_count[port_count[lane]]++;
    if (port_count[lane] == COUNT_CURRENT && port_tag[lane] > counter.crossing)
      offers_after_wrap++;
    if (live_offer[lane] && port_number[lane] != live_truth[lane])
      fail("bench model", $sformatf("lane %0d tag %0d of sequence number %0d maps to %0d", lane, port_tag[lane],
                     live_truth[lane], port_number[lane]));
    live_offer[lane] = 0;
  endfunction

  // the port word keeps its count while it waits, unless it moves past the oldest one
  function automatic logic [11:0] held_number(int lane);
    logic [11:0] number = count_number(port_tag[lane], port_count[lane]);
    if (port_count[lane] != COUNT_NONE && number != port_number[lane])
      fail("bench model", $sformatf("lane %0d tag %0d moved from %0d to %0d while it waited", lane, port_tag[lane],
                     port_number[lane], number));
    return aged_number(lane, number);
  endfunction

  // an old word ages no further than AGE_STOP crossings while the core reset is asserted
  function automatic logic [11:0] aged_number(int lane, logic [11:0] number);
    if (offer_edge[lane] >= 0 && port_stopped[lane])
      return port_stopped_number[lane];
    return number;
  endfunction

  function automatic logic [11:0] port_sequence(int lane, logic [47:0] word);
    if (offer_edge[lane] >= 0)
      return aged_number(lane, count_number(port_tag[lane], port_count[lane]));
    return count_number(lane_tag(word), tag_count(lane_tag(word)));
  endfunction

  // crossing 0 of a count that a BC0 or the bx reset began carries the number of the crossing before it
  function automatic logic [12:0] first_crossing(logic [11:0] tag);
    if (tag == 12'd0 && counter.restart)
      return {1'b1, counter.restart_crossing};
    return {1'b0, tag};
  endfunction

  // the sequence wrap comes from the top's Q, a register that the bx reset clears
  always @(posedge clk_bx or negedge rst_bx_n)
    if (!rst_bx_n) begin
      clear_counter();
      wrap_value = 1'b0;
    end else begin
      if (bc0 === 1'b1) begin
        bc0_sent++;
        if ((pending[0].size() > 0 || offer_edge[0] >= 0) && (pending[1].size() > 0 || offer_edge[1] >= 0))
          bc0_busy++;
        for (int lane = 0; lane < 2; lane++)
          if (offer_edge[lane] >= 0 && port_count[lane] != COUNT_NONE) begin
            port_count[lane]++;
            held_moves[port_count[lane]]++;
          end
      end
      for (int lane = 0; lane < 2; lane++)
        if (offer_edge[lane] >= 0) begin
          port_waited[lane]++;
          if (port_waited[lane] > OLD_EDGES && rst_core_n === 1'b0 && port_age[lane] >= AGE_STOP) begin
            port_stopped[lane] = 1;
            port_stopped_number[lane] = counter.sequence_number - 12'(AGE_STOP - 1);
            port_age[lane] = AGE_STOP - 1;
          end
          port_age[lane]++;
        end
      step_counter(bc0 === 1'b1);
      wrap_value <= #(DRIVE_DELAY_NS) counter.sequence_number == 12'd4095;
    end

  // a crossing that a hit offered now may carry: its number has not begun again, and at most two BC0s since
  function automatic bit live_crossing(logic [11:0] number, int unsigned age);
    for (int unsigned later = 1; later <= age; later++)
      if (history_crossing[12'(number + later)] == history_crossing[number])
        return 0;
    return history_count[counter.sequence_number] - history_count[number] <= 2;
  endfunction

  // the lowest tag of no known count, above 4095 when there is none
  function automatic int lowest_unknown_tag();
    int lowest = int'(counter.crossing) + 1;

    if (!counter.restart)
      return 4096;
    if (int'(counter.previous_length) > lowest)
      lowest = int'(counter.previous_length);
    if (int'(counter.older_length) > lowest)
      lowest = int'(counter.older_length);
    return lowest;
  endfunction

  // each lane offers its hits in crossing order, from the current crossing back to its age limit, and
  // late_percent of them are instead words of no known count
  int late_percent = 0;
  int late_offers = 0;

  function automatic logic [47:0] make_live_hit(int lane);
    logic [47:0] word = make_hit(lane);
    logic [11:0] now = counter.sequence_number;
    int unsigned room = tag_age(now, live_truth[lane]);
    int unsigned age;
    int lowest = lowest_unknown_tag();

    if (late_percent > 0 && lowest < 4096 && $urandom_range(99) < late_percent) begin
      word[11:0] = 12'($urandom_range(4095, lowest));
      live_offer[lane] = 0;
      late_offers++;
      return word;
    end
    if (room > live_age_limit[lane])
      room = live_age_limit[lane];
    age = room - $urandom_range(room < 2 ? room : 2);
    while (age > 0 && !live_crossing(12'(now - age), age))
      age--;
    live_truth[lane] = now - 12'(age);
    live_offer[lane] = 1;
    word[11:0] = history_crossing[live_truth[lane]];
    return word;
  endfunction

  function automatic void start_scoreboard();
    shadow = new();
    hypotheses.delete();
    hypothesis_applied.delete();
    hypotheses.push_back(shadow.copy());
    hypothesis_applied.push_back(0);
    commands.delete();
    generation = 0;
    inside_count = 0;
    late_inside = 0;
    dropped_inside = 0;
    reset_discards.delete();
    last_activity_edge = 0;
    status_uncertain = 0;
    departures.delete();
    oldest_samples.delete();
    history_length = 0;
    clear_settling();
    reciprocal_settled_edge = 0;
    accepted_hits = 0;
    output_hits = 0;
    discarded_hits = 0;
    replies[0].until_edge = 0;
    replies[1].until_edge = 0;
    last_accept_edge = '{-100, -100};
    last_live_accept_edge = '{-100, -100};
    bc0_sent = 0;
    bc0_busy = 0;
    port_tag = '{12'd0, 12'd0};
    port_count = '{COUNT_CURRENT, COUNT_CURRENT};
    port_number = '{12'd0, 12'd0};
    offers_by_count = '{0, 0, 0, 0};
    offers_after_wrap = 0;
    held_moves = '{0, 0, 0, 0};
    live_offer = '{0, 0};
    live_truth = '{12'd0, 12'd0};
    live_age_limit = '{0, 0};
    lane_out_known = '{0, 0};
  endfunction

  // model under every open ordering of commands and hits
  // searched from the newest command, as every checked hit asks
  function automatic int delivered_before(longint edge_number);
    for (int i = commands.size() - 1; i >= 0; i--)
      if (commands[i].last_edge < edge_number)
        return i + 1;
    return 0;
  endfunction

  // a hit accepted at the bx edge after a command's last word reaches the FIFO after the command's issue slot
  function automatic int forced_before(longint accept_edge);
    for (int i = commands.size() - 1; i >= 0; i--)
      if (commands[i].last_edge + 3 <= accept_edge)
        return i + 1;
    return 0;
  endfunction

  function automatic void apply_command(partition_model model, int index);
    logic [15:0] words [$];
    for (int i = 0; i < commands[index].count; i++)
      words.push_back(commands[index].words[i]);
    model.apply_packet(words);
  endfunction

  function automatic bit known_hypothesis(partition_model fresh, int applied, ref partition_model list [$],
                                          ref int list_applied [$]);
    foreach (list[i])
      if (list_applied[i] == applied && list[i].same_state(fresh))
        return 1;
    return 0;
  endfunction

  function automatic void model_hit(hit_record hit, bit has_output, logic [47:0] seen, longint seen_edge);
    partition_model next_list [$];
    int next_applied [$];
    int delivered;
    int forced;
    logic [47:0] result;
    logic [47:0] first_expected;
    bit first_set = 0;
    bit produced;
    bit in_place = 0;
    int low;
    int high;
    partition_model candidate;

    delivered = delivered_before(seen_edge);
    forced = forced_before(hit.accept_edge);
    if (forced > delivered)
      delivered = forced;

    foreach (hypotheses[h]) begin
      low = hypothesis_applied[h] > forced ? hypothesis_applied[h] : forced;
      high = delivered > hypothesis_applied[h] ? delivered : hypothesis_applied[h];
      for (int applied = low; applied <= high; applied++) begin
        in_place = hypotheses.size() == 1 && low == high;
        if (in_place)
          candidate = hypotheses[h];
        else
          candidate = hypotheses[h].copy();
        for (int c = hypothesis_applied[h]; c < applied; c++)
          apply_command(candidate, c);
        produced = candidate.process(hit.word, hit.lane, result);
        if (has_output && !first_set) begin
          first_expected = result;
          first_set = 1;
        end
        if (has_output && (!produced || !candidate.accepts(seen)))
          continue;
        if (!known_hypothesis(candidate, applied, next_list, next_applied)) begin
          next_list.push_back(candidate);
          next_applied.push_back(applied);
        end
      end
    end

    if (next_list.size() == 0) begin
      if (lane_dropped(hit.word))
        fail("output", $sformatf("lane %0d word %012h has no valid code but came out as %s", hit.lane, hit.word,
                       describe_out(seen)));
      else
        fail("output", $sformatf("lane %0d word %012h: expected %s, seen %s", hit.lane, hit.word,
                       describe_out(first_expected), describe_out(seen)));
      // go on from the first ordering to avoid a cascade
      if (!in_place)
        void'(hypotheses[0].process(hit.word, hit.lane, result));
      return;
    end
    if (next_list.size() > HYPOTHESIS_LIMIT)
      fail("scoreboard", "too many open orderings of commands and hits");
    foreach (next_list[i])
      if (next_list[i].length_moved)
        note_length_change(seen_edge);
    hypotheses = next_list;
    hypothesis_applied = next_applied;
  endfunction

  // the reciprocal belongs to the new length at most RECIPROCAL_LAG cycles after this edge
  function automatic void note_length_change(longint edge_number);
    if (edge_number + RECIPROCAL_LAG > reciprocal_settled_edge)
      reciprocal_settled_edge = edge_number + RECIPROCAL_LAG;
  endfunction

  // apply every delivered command to every ordering, once nothing is in flight
  function automatic void resolve_commands();
    partition_model next_list [$];
    int next_applied [$];
    foreach (hypotheses[h]) begin
      for (int c = hypothesis_applied[h]; c < commands.size(); c++)
        apply_command(hypotheses[h], c);
      hypotheses[h].settle();
      if (!known_hypothesis(hypotheses[h], commands.size(), next_list, next_applied)) begin
        next_list.push_back(hypotheses[h]);
        next_applied.push_back(commands.size());
      end
    end
    hypotheses = next_list;
    hypothesis_applied = next_applied;
  endfunction

  // lane accept and output
  function automatic void accept_hit(int lane, logic [47:0] word, longint edge_number);
    hit_record hit;
    hit.word = word;
    hit.lane = lane;
    hit.offer_edge = offer_edge[lane];
    hit.accept_edge = edge_number;
    hit.generation = generation;
    hit.past_counts = port_count[lane] == COUNT_NONE;
    hit.tag = port_tag[lane];
    hit.crossing = port_crossing[lane];
    pending[lane].push_back(hit);
    accepted_hits++;
    last_activity_edge = edge_number;
    if (lane_dropped(word))
      dropped_inside++;
    else
      inside_count++;
    if (hit.past_counts && !lane_dropped(word))
      late_inside++;
    if (!hit.past_counts)
      last_live_accept_edge[lane] = edge_number;
  endfunction

  function automatic void discard_old();
    for (int lane = 0; lane < 2; lane++) begin
      hit_record kept [$];
      foreach (pending[lane][i])
        if (pending[lane][i].generation == generation)
          kept.push_back(pending[lane][i]);
        else begin
          discarded_hits++;
          reset_discards.push_back(pending[lane][i]);
          if (lane_dropped(pending[lane][i].word))
            dropped_inside--;
          else
            inside_count--;
          if (pending[lane][i].past_counts && !lane_dropped(pending[lane][i].word))
            late_inside--;
        end
      pending[lane] = kept;
    end
    while (reset_discards.size() > 1024)
      void'(reset_discards.pop_front());
  endfunction

  function automatic bit same_hit(hit_record hit, logic [47:0] seen);
    return out_crossing(seen) == lane_tag(hit.word) && out_row(seen) == lane_row(hit.word)
           && out_tot(seen) == lane_tot(hit.word) && out_column(seen) == {hit.lane[0], lane_column(hit.word)};
  endfunction

  function automatic int first_live(int lane);
    foreach (pending[lane][i])
      if (!lane_dropped(pending[lane][i].word))
        return i;
    return -1;
  endfunction

  function automatic void check_output(logic [47:0] seen, logic [12:0] seen_crossing, bit late, longint edge_number);
    int lane;
    int position;
    hit_record hit;
    bit overdue;

    output_hits++;
    last_activity_edge = edge_number;
    lane = out_column(seen) >= 16 ? 1 : 0;

    position = first_live(lane);
    if (position < 0 || !same_hit(pending[lane][position], seen))
      foreach (reset_discards[i])
        if (reset_discards[i].lane == lane && same_hit(reset_discards[i], seen)) begin
          fail("bx reset", $sformatf("lane %0d word %012h, inside at a bx reset, came out after it as %s", lane,
                         reset_discards[i].word, describe_out(seen)));
          return;
        end
    if (position < 0) begin
      fail("output", $sformatf("output %s with no hit pending on lane %0d", describe_out(seen), lane));
      return;
    end
    hit = pending[lane][position];
    if (!same_hit(hit, seen)) begin
      fail("output", $sformatf("lane %0d: next hit is %012h, seen %s", lane, hit.word, describe_out(seen)));
      return;
    end

    // a word of no known count, or whose count moved past the oldest known one while it waited, leaves late
    if (late != hit.past_counts)
      fail("late mark", $sformatf("lane %0d tag %0d left with out_late %0d, expected %0d", lane, out_crossing(seen),
                     late, hit.past_counts));

    // the uplink crossing of the first offer; a late word's is never used
    if (!late && !hit.past_counts && seen_crossing !== hit.crossing)
      fail("out_crossing", $sformatf("lane %0d word of tag %0d and s %0d left with out_crossing %s, expected %s", lane,
                     hit.tag, out_crossing(seen), describe_crossing(seen_crossing), describe_crossing(hit.crossing)));
    if (logging_crossings)
      crossing_log[lane].push_back('{out_crossing(seen), seen_crossing, late});

    // Lanes that offer in crossing order leave in sequence order, across a BC0 too. Late words are left out.
    // Ages from Q keep the order of words that waited more than 2,047 crossings.
    if (ordered_lanes && !hit.past_counts) begin
      if (lane_out_known[lane]
          && tag_age(counter.sequence_number, out_crossing(seen)) > tag_age(counter.sequence_number, lane_out[lane]))
        fail("sequence order", $sformatf("lane %0d sent sequence number %0d after %0d", lane, out_crossing(seen),
                       lane_out[lane]));
      lane_out[lane] = out_crossing(seen);
      lane_out_known[lane] = 1;
    end

    // dropped hits ahead of it in its own lane were issued first
    for (int i = 0; i < position; i++) begin
      model_hit(pending[lane][0], 0, 'x, edge_number);
      void'(pending[lane].pop_front());
      dropped_inside--;
    end

    // a hit whose own lane sends an older word next, which only disorder or a BC0 causes, is written first
    overdue = 0;
    if (pending[lane].size() > 1)
      overdue = tag_older(lane_tag(pending[lane][1].word), lane_tag(hit.word));
    else if ((lane == 0 ? mx0_valid : mx1_valid) === 1'b1)
      overdue = tag_older(port_sequence(lane, lane == 0 ? mx0_data : mx1_data), lane_tag(hit.word));

    // a hit of the other lane accepted first, or offered by the first bx edge at which this one could be
    // written with nothing ahead of it in its lane, must not be overtaken unless this one is older
    foreach (pending[1 - lane][i]) begin
      hit_record other;
      bit waiting;
      other = pending[1 - lane][i];
      waiting = other.accept_edge <= hit.accept_edge || (i == 0 && other.offer_edge <= hit.accept_edge + 3);
      if (!overdue && !hit.past_counts && waiting && !lane_dropped(other.word) && !other.past_counts
          && other.generation == hit.generation) begin
        logic [11:0] tag = lane_tag(hit.word);
        logic [11:0] other_tag = lane_tag(other.word);
        if (!(tag_older(tag, other_tag) || (tag == other_tag && lane == 0)))
          fail("lane order", $sformatf("lane %0d tag %0d (accepted at edge %0d) left before lane %0d tag %0d (offered at edge %0d, accepted at edge %0d)",
                         lane, tag, hit.accept_edge, 1 - lane, other_tag, other.offer_edge, other.accept_edge));
      end
    end

    model_hit(hit, 1, seen, edge_number);
    void'(pending[lane].pop_front());
    inside_count--;
    if (hit.past_counts)
      late_inside--;

    departures.push_back('{lane_tag(hit.word), lane, hit.accept_edge, edge_number, hit.past_counts});
    resolve_progress(edge_number);
  endfunction

  // out_oldest at one moment. The bench learns the next hit only once it has left, and knows a register's
  // hit only while its lane's first held hit is younger than a bx cycle, so the value must be a tag held
  // then and no newer than those known. With no hit inside, a partition that may settle may show a word
  // waiting at a port, and one that surely settles shows the oldest offered one.
  function automatic bit progress_allowed(logic [11:0] oldest, longint moment, output logic [11:0] bound,
                                          output bit bounded);
    bit held = 0;
    bit next_found = 0;
    bit lane_found [2] = '{0, 0};
    bit hit_inside = 0;
    port_sample ports;
    logic [11:0] port_first;

    bounded = 0;
    bound = 'x;

    foreach (departures[i])
      if (departures[i].leave_edge > moment && !departures[i].late) begin
        departure_record hit = departures[i];
        bit arrived = hit.accept_edge <= moment;
        if (!next_found) begin
          next_found = 1;
          if (arrived)
            include_bound(hit.tag, bound, bounded);
        end
        if (arrived) begin
          hit_inside = 1;
          held |= hit.tag == oldest;
          if (!lane_found[hit.lane]) begin
            lane_found[hit.lane] = 1;
            if (moment - hit.accept_edge < 3)
              include_bound(hit.tag, bound, bounded);
          end
        end
      end

    for (int lane = 0; lane < 2; lane++)
      foreach (pending[lane][i]) begin
        hit_record hit = pending[lane][i];
        if (!lane_dropped(hit.word) && !hit.past_counts && hit.generation == generation
            && hit.accept_edge <= moment) begin
          hit_inside = 1;
          held |= lane_tag(hit.word) == oldest;
          if (!lane_found[lane]) begin
            lane_found[lane] = 1;
            if (moment - hit.accept_edge < 3)
              include_bound(lane_tag(hit.word), bound, bounded);
          end
        end
      end

    // a counted port word is a term while the input registers hold no hit that is not late, which the
    // bench knows only of an empty partition
    if (find_port_sample(moment, ports)) begin
      for (int lane = 0; lane < 2; lane++)
        held |= ports.counted_possible[lane] && ports.number[lane] == oldest;
      if (!hit_inside && port_term(ports, 1, port_first))
        include_bound(port_first, bound, bounded);
    end

    return held && (!bounded || !tag_older(bound, oldest));
  endfunction

  function automatic void include_bound(logic [11:0] tag, inout logic [11:0] bound, inout bit bounded);
    if (!bounded || tag_older(tag, bound))
      bound = tag;
    bounded = 1;
  endfunction

  // a sample lags the content by up to two cycles
  function automatic void resolve_progress(longint limit);
    longint keep_from;
    while (oldest_samples.size() > 0 && oldest_samples[0].edge_number < limit) begin
      progress_sample sample = oldest_samples.pop_front();
      bit matched = 0;
      logic [11:0] bound;
      bit bounded;
      for (longint moment = sample.edge_number - 2; moment <= sample.edge_number; moment++)
        if (progress_allowed(sample.oldest, moment, bound, bounded))
          matched = 1;
      if (!matched)
        fail("progress", $sformatf("out_oldest %0d at edge %0d is not the oldest of the next hit and the input registers in the last three cycles (at most %0s)",
                       sample.oldest, sample.edge_number, bounded ? $sformatf("%0d", bound) : "any held tag"));
    end

    keep_from = (oldest_samples.size() > 0 ? oldest_samples[0].edge_number : edge_index) - 3;
    while (departures.size() > 0 && departures[0].leave_edge < keep_from)
      void'(departures.pop_front());
    trim_port_samples(keep_from);
  endfunction

  function automatic void trim_port_samples(longint keep_from);
    longint moment;
    while (port_samples.first(moment) && moment < keep_from)
      port_samples.delete(moment);
  endfunction

  // monitor at the falling edge, where every port is stable up to the next rising edge
  always @(negedge clk_core)
    if (checking)
      monitor();

  // port trace for a window of core edges
  longint trace_from = -1;
  longint trace_to = -1;

  function automatic void trace_ports();
    if (edge_index >= trace_from && edge_index <= trace_to)
      $display("trace %0d: rst %b%b mx0 %b%b %012h mx1 %b%b %012h out %b%b %012h oldest %b %0d wake %b cfg %b %h rdata %h",
               edge_index + 1, rst_core_n, rst_bx_n, mx0_valid, mx0_ready, mx0_data, mx1_valid, mx1_ready, mx1_data,
               out_valid, out_ready, out_data, out_oldest_valid, out_oldest, wake, cfg_valid, cfg_data, cfg_rdata);
  endfunction

  function automatic void monitor();
    longint next_edge = edge_index + 1;
    bit bx_edge = (next_edge % 3 == 0);
    bit in_reset = !rst_core_n || !rst_bx_n;
    logic ready [2];
    logic valid [2];
    logic [47:0] data [2];
    bit found;
    bit idle;
    bit surely_held;
    bit maybe_held;
    bit live_held;
    port_sample ports;

    trace_ports();
    ready[0] = mx0_ready;
    ready[1] = mx1_ready;
    valid[0] = mx0_valid;
    valid[1] = mx1_valid;
    data[0] = mx0_data;
    data[1] = mx1_data;

    // resets
    if (in_reset && (ready[0] !== 1'b0 || ready[1] !== 1'b0))
      fail("reset", "mx*_ready is not 0 during a reset");
    if (in_reset && out_valid !== 1'b0)
      fail("reset", "out_valid is not 0 during a reset");

    // wake and progress
    if (in_reset || status_uncertain) begin
      history_length = 0;
      oldest_samples.delete();
      clear_settling();
    end else begin
      ports = sample_ports();
      port_samples[edge_index] = ports;
      surely_held = inside_count > 0 || lane_accepted_recently(edge_index);
      maybe_held = surely_held || dropped_inside > 0;
      live_held = inside_count > late_inside || live_accepted_recently(edge_index);
      surely_held_recent = {surely_held_recent[2:0], surely_held};
      live_held_recent = {live_held_recent[2:0], live_held};
      maybe_held_recent = {maybe_held_recent[1:0], maybe_held};
      shown_recent = {shown_recent[1:0], maybe_held || port_shown(ports)};
      owed_recent = {owed_recent[1:0], live_held || port_owed(ports)};
      owed_port_recent = {owed_port_recent[1:0], port_owed(ports)};
      live_maybe_recent = {live_maybe_recent[1:0], inside_count > late_inside || dropped_inside > 0};
      dropped_recent = {dropped_recent[1:0], dropped_inside > 0};
      wake_recent = {wake_recent[2:0], wake === 1'b1};
      if (history_length < 4)
        history_length++;

      idle = !maybe_held && edge_index - last_activity_edge >= 4 && edge_index >= reciprocal_settled_edge + 4;
      if (surely_held && wake !== 1'b1)
        fail("wake", "wake is not 1 while the partition holds a hit");
      if (idle && wake !== 1'b0 && !port_shown_lately())
        fail("wake idle", "wake is not 0 in an empty partition with its reciprocal settled and no word waiting at a port");
      if (history_length >= 4 && owed_port_recent == 3'b111 && wake !== 1'b1)
        fail("wake", "wake is not 1 while the partition settles with a word waiting at a port");

      // out_oldest_valid lags by up to two cycles once the gate is open, and the gate opens a cycle after wake
      if (history_length >= 4 && live_held_recent[2:0] == 3'b111 && wake_recent[3] && out_oldest_valid !== 1'b1)
        fail("progress", "out_oldest_valid is not 1 while the partition holds a hit that is not late");
      else if (history_length >= 4 && owed_recent == 3'b111 && wake_recent[3] && out_oldest_valid !== 1'b1)
        fail("progress", "out_oldest_valid is not 1 while the partition settles with a word waiting at a port");
      if (strict_progress && history_length >= 4 && dropped_inside == 0)
        check_strict_progress();
      if (history_length >= 3 && shown_recent == 3'b000 && out_oldest_valid !== 1'b0)
        fail("progress", $sformatf("out_oldest_valid is not 0 in an empty partition%0s",
                       port_waiting_now() ? " that has ended settling or never settled, with a word waiting at a port" : ""));

      if (history_length >= 3 && out_oldest_valid === 1'b1 && dropped_recent == 3'b000)
        oldest_samples.push_back('{edge_index, out_oldest});
      if (!maybe_held)
        resolve_progress(edge_index + 1);
      if (bx_edge)
        step_settling(next_edge);
    end

    // register read replies
    foreach (replies[r])
      if (edge_index >= replies[r].from_edge && edge_index < replies[r].until_edge) begin
        found = 0;
        foreach (replies[r].values[i])
          if (cfg_rdata === replies[r].values[i])
            found = 1;
        if (!found) begin
          fail("register read", $sformatf("cfg_rdata is %h after a read of address %h, expected %h", cfg_rdata, replies[r].address,
                         replies[r].values[0]));
          replies[r].until_edge = 0;
        end else if (replies[r].dynamic)
          keep_hypotheses_reading(replies[r].address, cfg_rdata);
      end

    // throughput
    if (measuring && out_ready === 1'b1 && inside_count > 0) begin
      counted_cycles++;
      if (out_valid === 1'b1)
        counted_hits++;
    end

    // transfers at the next edge
    // The bx reset clears the held s, crossing and wait of a port word, which is first offered again once
    // the reset has ended.
    if (rst_bx_n !== 1'b1) begin
      crossing_taken = '{0, 0};
      offer_edge = '{-1, -1};
    end
    if (bx_edge)
      for (int lane = 0; lane < 2; lane++) begin
        lane_ready_seen[lane] = ready[lane] === 1'b1;
        if (valid[lane] === 1'b1 && offer_edge[lane] < 0 && rst_bx_n === 1'b1) begin
          note_offer(lane, data[lane]);
          offer_edge[lane] = next_edge;
        end
        if (valid[lane] === 1'b1 && !crossing_taken[lane]) begin
          port_crossing[lane] = first_crossing(lane_tag(data[lane]));
          crossing_taken[lane] = rst_bx_n === 1'b1;
        end
        if (valid[lane] === 1'b1 && ready[lane] === 1'b1) begin
          accept_hit(lane, {data[lane][47:12], held_number(lane)}, next_edge);
          offer_edge[lane] = -1;
          crossing_taken[lane] = 0;
          lane_accepted[lane] = 1;
          last_accept_edge[lane] = next_edge;
          foreach (replies[r])
            if (replies[r].dynamic && replies[r].until_edge > next_edge)
              replies[r].until_edge = next_edge;
        end
      end
    if (out_valid === 1'b1 && out_ready === 1'b1)
      check_output(out_data, out_crossing_pins, out_late === 1'b1, next_edge);
    else if (out_valid !== 1'b0 && out_valid !== 1'b1)
      fail("output", "out_valid is unknown");
  endfunction

  // any hit, dropped or not, sits in its input register until the next bx edge
  function automatic bit lane_accepted_recently(longint edge_number);
    return (edge_number - last_accept_edge[0] < 3 && edge_number >= last_accept_edge[0])
           || (edge_number - last_accept_edge[1] < 3 && edge_number >= last_accept_edge[1]);
  endfunction

  function automatic bit live_accepted_recently(longint edge_number);
    return (edge_number - last_live_accept_edge[0] < 3 && edge_number >= last_live_accept_edge[0])
           || (edge_number - last_live_accept_edge[1] < 3 && edge_number >= last_live_accept_edge[1]);
  endfunction

  // wake and progress may follow a counted port word up to four core edges late
  function automatic bit port_shown_lately();
    port_sample sample;
    for (longint moment = edge_index - 3; moment <= edge_index; moment++)
      if (find_port_sample(moment, sample) && port_shown(sample))
        return 1;
    return 0;
  endfunction

  function automatic bit port_waiting_now();
    port_sample sample;
    if (!find_port_sample(edge_index, sample))
      return 0;
    return (sample.present[0] && sample.offered[0]) || (sample.present[1] && sample.offered[1]);
  endfunction

  // settling
  localparam int OLD_EDGES = 1024;
  longint settle_sure_end = -1;

  function automatic void clear_settling();
    settle_possible = 0;
    settle_sure = 0;
    settle_first_edge = -1;
    settle_sure_edge = -1;
    settle_sure_end = -1;
    live_maybe_recent = '0;
    port_samples.delete();
  endfunction

  function automatic bit in_band(int unsigned age, int unsigned low, int unsigned high);
    return age >= low && age <= high;
  endfunction

  // the words at the lane ports, and the settling state after the last bx edge
  function automatic port_sample sample_ports();
    port_sample sample;
    sample.possible = settle_possible;
    sample.sure = settle_sure;
    for (int lane = 0; lane < 2; lane++) begin
      logic [47:0] data = lane == 0 ? mx0_data : mx1_data;
      sample.present[lane] = (lane == 0 ? mx0_valid : mx1_valid) === 1'b1;
      sample.offered[lane] = sample.present[lane] && offer_edge[lane] >= 0;
      if (sample.offered[lane]) begin
        sample.number[lane] = aged_number(lane, port_number[lane]);
        sample.late[lane] = port_count[lane] == COUNT_NONE;
      end else begin
        sample.number[lane] = port_sequence(lane, data);
        sample.late[lane] = tag_count(lane_tag(data)) == COUNT_NONE;
      end
      sample.first[lane] = offer_edge[lane];
      sample.old[lane] = 0;
      sample.counted_possible[lane] = 0;
      sample.counted_sure[lane] = 0;
      if (sample.offered[lane] && !sample.late[lane]) begin
        longint last_bx = edge_index - edge_index % 3;
        sample.old[lane] = (last_bx - offer_edge[lane]) / 3 >= OLD_EDGES;
        sample.counted_possible[lane] = settle_possible;
        sample.counted_sure[lane] = settle_sure;
      end
    end
    return sample;
  endfunction

  // Two port words are ordered by modular compare while neither is old, an old word is older than one that
  // is not, and two old words keep the order that held when the second became old.
  function automatic bit port_lane_older(port_sample sample, int lane);
    int other = 1 - lane;
    if (sample.old[lane] && sample.old[other] && sample.first[lane] != sample.first[other])
      return sample.first[lane] < sample.first[other];
    if (sample.old[lane] != sample.old[other])
      return sample.old[lane];
    return tag_older(sample.number[lane], sample.number[other]);
  endfunction

  // the older counted port word, of those surely counted or of those that may be
  function automatic bit port_term(port_sample sample, bit sure_only, output logic [11:0] oldest);
    bit counted [2];
    oldest = 'x;
    for (int lane = 0; lane < 2; lane++)
      counted[lane] = sure_only ? sample.counted_sure[lane] : sample.counted_possible[lane];
    if (counted[0] && counted[1])
      oldest = port_lane_older(sample, 1) ? sample.number[1] : sample.number[0];
    else if (counted[0] || counted[1])
      oldest = counted[1] ? sample.number[1] : sample.number[0];
    return counted[0] || counted[1];
  endfunction

  function automatic bit port_shown(port_sample sample);
    return sample.counted_possible[0] || sample.counted_possible[1];
  endfunction

  function automatic bit port_owed(port_sample sample);
    return sample.counted_sure[0] || sample.counted_sure[1];
  endfunction

  function automatic bit find_port_sample(longint moment, output port_sample sample);
    if (!port_samples.exists(moment))
      return 0;
    sample = port_samples[moment];
    return 1;
  endfunction

  // The rule is read with a margin of one crossing on the age, for the Q
  // that stands at the edge, and of three core edges on the content, for
  // the registered progress from which the partition knows its oldest hit.
  function automatic void step_settling(longint edge_number);
    logic [11:0] now = counter.sequence_number;
    bit in_range = 0;
    bit fresh_range = 0;
    bit found = 0;
    logic [11:0] oldest;
    bit pending_found = 0;
    logic [11:0] pending_oldest;
    bit possible_start;
    bit fresh_start;
    bit sure_start;
    bit old_possible = 0;
    bit old_sure = 0;
    bit kept_possible = 0;
    bit kept_sure = 0;

    // hits inside now or up to three core edges ago
    foreach (departures[i])
      if (!departures[i].late && departures[i].accept_edge < edge_number && departures[i].leave_edge >= edge_number - 3)
        note_inside(departures[i].tag, departures[i].accept_edge, now, in_range, fresh_range, found, oldest);
    for (int lane = 0; lane < 2; lane++)
      foreach (pending[lane][i])
        if (!pending[lane][i].past_counts && pending[lane][i].generation == generation) begin
          logic [11:0] tag = lane_tag(pending[lane][i].word);
          note_inside(tag, pending[lane][i].accept_edge, now, in_range, fresh_range, found, oldest);
          if (!lane_dropped(pending[lane][i].word) && (!pending_found || tag_older(tag, pending_oldest))) begin
            pending_oldest = tag;
            pending_found = 1;
          end
        end

    // port words old before this edge, and words that the start edge may have kept
    for (int lane = 0; lane < 2; lane++)
      if ((lane == 0 ? mx0_valid : mx1_valid) === 1'b1) begin
        longint first = offer_edge[lane] >= 0 ? offer_edge[lane] : edge_number;
        longint waited = (edge_number - first) / 3;
        old_possible |= waited >= OLD_EDGES;
        old_sure |= waited >= OLD_EDGES + 1 && port_count[lane] != COUNT_NONE;
        kept_possible |= first <= (settle_sure_edge >= 0 ? settle_sure_edge : edge_number);
        kept_sure |= settle_first_edge >= 0 && first <= settle_first_edge;
      end

    possible_start = in_range || old_possible;
    fresh_start = fresh_range || old_possible;
    sure_start = old_sure || (pending_found && in_band(tag_age(now, oldest), 1025, 2046)
                              && in_band(tag_age(now, pending_oldest), 1025, 2046));

    // ends, the earliest one first
    if (settle_sure && !sure_start && inside_count == late_inside && !old_sure && !kept_sure) begin
      settle_sure = 0;
      settle_sure_end = edge_number;
      settle_first_edge = -1;
    end
    if (settle_possible && !settle_sure && !possible_start && live_maybe_recent == 3'b000 && !old_possible
        && !kept_possible) begin
      settle_possible = 0;
      settle_first_edge = -1;
      settle_sure_edge = -1;
    end

    // starts
    if (possible_start && !settle_possible) begin
      settle_possible = 1;
      settle_first_edge = edge_number;
      settle_sure_edge = -1;
      settle_starts++;
    end else if (fresh_start && !settle_sure) begin
      if (settle_first_edge < 0)
        settle_first_edge = edge_number;
      settle_sure_edge = -1;
    end
    if (sure_start && !settle_sure) begin
      settle_sure = 1;
      settle_possible = 1;
      settle_sure_edge = edge_number;
      if (settle_first_edge < 0)
        settle_first_edge = edge_number;
    end
  endfunction

  // a hit accepted after the last sure end may start a new settling
  function automatic void note_inside(logic [11:0] tag, longint accept_edge, logic [11:0] now, inout bit in_range,
                                      inout bit fresh_range, inout bit found, inout logic [11:0] oldest);
    if (in_band(tag_age(now, tag), 1023, 2048)) begin
      in_range = 1;
      if (accept_edge >= settle_sure_end)
        fresh_range = 1;
    end
    if (!found || tag_older(tag, oldest))
      oldest = tag;
    found = 1;
  endfunction

  // Progress from what the partition holds, for lanes whose hits that are
  // not late come in crossing order, so that the oldest of them is the
  // oldest held anywhere. A hit is held from the edge that accepts it up
  // to the edge that takes it from out_data.
  bit strict_progress = 0;
  longint strict_samples = 0;
  longint strict_misses = 0;

  function automatic bit live_oldest(longint moment, output logic [11:0] oldest);
    bit found = 0;

    oldest = 'x;
    foreach (departures[i])
      if (!departures[i].late && departures[i].accept_edge <= moment && departures[i].leave_edge > moment)
        if (!found || tag_older(departures[i].tag, oldest)) begin
          oldest = departures[i].tag;
          found = 1;
        end
    for (int lane = 0; lane < 2; lane++)
      foreach (pending[lane][i])
        if (!pending[lane][i].past_counts && pending[lane][i].generation == generation
            && pending[lane][i].accept_edge <= moment)
          if (!found || tag_older(lane_tag(pending[lane][i].word), oldest)) begin
            oldest = lane_tag(pending[lane][i].word);
            found = 1;
          end
    return found;
  endfunction

  // the outputs after this edge show the content after one of the last two
  // edges, or three while the regional gate may have been closed
  function automatic void check_strict_progress();
    int lag = wake_recent[3:1] == 3'b111 ? 2 : 3;
    bit matched = 0;
    bit held;
    logic [11:0] oldest;
    bit now_held;
    logic [11:0] now_oldest;

    for (longint moment = edge_index - lag; moment <= edge_index; moment++) begin
      port_sample ports;
      held = live_oldest(moment, oldest);
      if (find_port_sample(moment, ports)) begin
        logic [11:0] owed_oldest;
        bit owed = port_term(ports, 1, owed_oldest);
        for (int lane = 0; lane < 2; lane++)
          if (ports.counted_possible[lane] && out_oldest_valid === 1'b1 && out_oldest === ports.number[lane]
              && (!held || !tag_older(oldest, ports.number[lane])))
            matched = 1;
        if (!held && owed) begin
          held = 1;
          oldest = owed_oldest;
        end
      end
      if (moment == edge_index) begin
        now_held = held;
        now_oldest = oldest;
      end
      if (out_oldest_valid === held && (!held || out_oldest === oldest))
        matched = 1;
    end
    strict_samples++;
    if (!matched) begin
      strict_misses++;
      fail("late progress", $sformatf("out_oldest_valid %b, out_oldest %0d after edge %0d; the partition holds %s",
                     out_oldest_valid, out_oldest, edge_index,
                     now_held ? $sformatf("hits that are not late, the oldest %0d", now_oldest)
                              : "no hit that is not late"));
    end
  endfunction

  function automatic void keep_hypotheses_reading(logic [7:0] address, logic [15:0] value);
    partition_model next_list [$];
    int next_applied [$];
    foreach (hypotheses[h])
      if (hypotheses[h].reg_read({8'd0, address}) == value) begin
        next_list.push_back(hypotheses[h]);
        next_applied.push_back(hypothesis_applied[h]);
      end
    if (next_list.size() > 0) begin
      hypotheses = next_list;
      hypothesis_applied = next_applied;
    end
  endfunction

  // lane drivers
  initial begin
    mx0_valid = 0;
    mx1_valid = 0;
    mx0_data = '0;
    mx1_data = '0;
    forever begin
      @(posedge clk_bx);
      #(DRIVE_DELAY_NS);
      drive_lane(0);
      drive_lane(1);
    end
  end

  function automatic void drive_lane(int lane);
    logic valid;
    logic [47:0] data;
    valid = lane == 0 ? mx0_valid : mx1_valid;
    data = lane == 0 ? mx0_data : mx1_data;
    if (lane_accepted[lane]) begin
      lane_accepted[lane] = 0;
      valid = 0;
    end
    if (!valid) begin
      if (live_traffic && $urandom_range(99) >= lane_gap_percent[lane]) begin
        data = make_live_hit(lane);
        valid = 1;
      end else if (lane_queue[lane].size() > 0 && $urandom_range(99) >= lane_gap_percent[lane]) begin
        data = lane_queue[lane].pop_front();
        valid = 1;
      end else
        data = {$urandom, $urandom};
    end
    if (lane == 0) begin
      mx0_valid = valid;
      mx0_data = data;
    end else begin
      mx1_valid = valid;
      mx1_data = data;
    end
  endfunction

  // output ready driver
  initial begin
    out_ready = 0;
    forever begin
      @(posedge clk_core);
      #(DRIVE_DELAY_NS);
      out_ready = $urandom_range(99) < out_ready_percent;
    end
  end

  // downlink packets as the top forwards them
  function automatic void note_packet(logic [15:0] words [$], longint last_edge);
    logic [3:0] opcode = words[0][15:12];
    longint header_edge = last_edge - 3 * (words.size() - 1);

    // a write may change what a live read shows, so a reply is only checked up to the next write
    foreach (replies[r])
      if (replies[r].until_edge > header_edge)
        replies[r].until_edge = header_edge;

    if (opcode == OP_REG_WRITE || opcode == OP_MEM_WRITE) begin
      command_record command;
      command.words = '0;
      foreach (words[i])
        command.words[i] = words[i];
      command.count = words.size();
      command.last_edge = last_edge;
      commands.push_back(command);
      shadow.apply_packet(words);

      // a command issues within six core cycles of its last word
      if (opcode == OP_REG_WRITE && words[1][7:0] == REG_LENGTH)
        note_length_change(last_edge + 6);
    end else if (opcode == OP_REG_READ) begin
      reply_window reply;
      reply.address = words[1][7:0];
      reply.dynamic = reply.address == REG_LENGTH || reply.address == REG_NOSTROBE;
      if (reply.dynamic) begin
        resolve_commands();
        foreach (hypotheses[h])
          reply.values.push_back(hypotheses[h].reg_read(words[1]));
      end else
        reply.values.push_back(shadow.reg_read(words[1]));
      reply.from_edge = last_edge + 6;
      reply.until_edge = 64'h7fff_ffff_ffff_ffff;
      replies[0].until_edge = replies[1].until_edge;
      replies[0] = replies[1];
      if (replies[0].until_edge > reply.from_edge)
        replies[0].until_edge = reply.from_edge;
      replies[1] = reply;
    end
  endfunction

  task automatic send_packet(logic [15:0] words [$]);
    @(posedge clk_bx);
    #(DRIVE_DELAY_NS);
    foreach (words[i]) begin
      cfg_valid = 1;
      cfg_data = words[i];
      if (i == words.size() - 1)
        note_packet(words, edge_index + 3);
      @(posedge clk_bx);
      #(DRIVE_DELAY_NS);
    end
    cfg_valid = 0;
    cfg_data = $urandom;
  endtask

  task automatic write_register(logic [7:0] address, logic [15:0] data, logic [3:0] target = 4'd0,
                                logic [7:0] upper = 8'd0);
    send_packet('{make_header(OP_REG_WRITE, target, 4'd0), {upper, address}, data});
  endtask

  task automatic read_register(logic [7:0] address, logic [7:0] upper = 8'd0);
    send_packet('{make_header(OP_REG_READ, 4'd0, 4'd0), {upper, address}});
  endtask

  task automatic write_memory(logic [3:0] memory, logic [15:0] address, logic [63:0] data);
    send_packet('{make_header(OP_MEM_WRITE, 4'd15, memory), address, data[15:0], data[31:16], data[47:32],
                  data[63:48]});
  endtask

  // a read reply stays on cfg_rdata until the next packet, which this wait lets the checks see
  task automatic wait_reply();
    repeat (4) @(posedge clk_bx);
  endtask

  // memory contents
  function automatic logic [15:0] bin_value(int bank, int code);
    return 16'(code * 50 + ((code * 37 + bank * 11) % 31) + bank * 13);
  endfunction

  function automatic logic [15:0] walk_value(int tot);
    if (tot >= 500)
      return 16'(20000 + tot);
    return 16'(511 - tot + ((tot * 29) % 64));
  endfunction

  function automatic logic [63:0] offset_value(int address);
    logic [63:0] value;
    for (int b = 0; b < 8; b++)
      value[8 * b +: 8] = 8'((address * 8 + b) * 73 + 11);
    return value;
  endfunction

  // bank 1 is loaded first, then bank 0, and bank 0 is left active
  task automatic load_memories();
    for (int bank = 1; bank >= 0; bank--) begin
      for (int code = 0; code < 128; code++) begin
        write_memory(MEM_BIN0, 16'(code), {48'd0, bin_value(bank, code)});
        write_memory(MEM_BIN1, 16'(code), {48'd0, 16'(bin_value(bank, code) + LENGTH_RESET)});
      end
      write_register(REG_BANK, 16'd0);
    end
    for (int address = 0; address < 512; address++) begin
      write_memory(MEM_OFFSET, 16'(address), offset_value(address));
      write_memory(MEM_WALK, 16'(address), {48'd0, walk_value(address)});
    end
  endtask

  // hit generation
  // code_spread 0 keeps t1 - t0 at the reset length, so the tracker holds still
  int code_spread;
  int strobe_mix;
  int advance_percent;
  int disorder_percent;
  int pixel_set;
  int tot_set;
  int code_set;

  function automatic logic [47:0] make_hit(int lane);
    logic [6:0] row;
    logic [3:0] column;
    logic [8:0] tot;
    logic [6:0] code0;
    logic [6:0] code1;
    logic valid0 = 1;
    logic valid1 = 1;
    logic [11:0] tag;
    int pick;

    if ($urandom_range(99) < advance_percent)
      lane_crossing[lane] = lane_crossing[lane] + 12'd1;
    tag = lane_crossing[lane];
    if ($urandom_range(99) < disorder_percent)
      tag = tag - 12'($urandom_range(6));

    row = $urandom_range(127);
    column = $urandom_range(15);
    if (pixel_set > 0) begin
      row = 7'($urandom_range(pixel_set - 1));
      column = 4'($urandom_range(1));
    end
    tot = tot_set > 0 ? 9'($urandom_range(tot_set - 1)) : 9'($urandom_range(511));
    code0 = code_set > 0 ? 7'($urandom_range(code_set - 1)) : 7'($urandom_range(127));
    code1 = code0;
    if (code_spread > 0) begin
      pick = int'(code0) + $urandom_range(code_spread);
      code1 = pick > 127 ? 7'd127 : 7'(pick);
    end

    if (strobe_mix > 0 && $urandom_range(99) < strobe_mix) begin
      pick = $urandom_range(2);
      valid0 = pick == 0;
      valid1 = pick == 1;
    end
    return make_lane_word(tag, row, column, tot, code0, code1, valid0, valid1);
  endfunction

  task automatic queue_hits(int count_per_lane);
    for (int i = 0; i < count_per_lane; i++) begin
      lane_queue[0].push_back(make_hit(0));
      lane_queue[1].push_back(make_hit(1));
    end
  endtask

  function automatic logic [47:0] make_dropped_hit(int lane);
    logic [47:0] word = make_hit(lane);
    word[47:46] = 2'b00;
    return word;
  endfunction

  task automatic queue_dropped_hits(int count_per_lane);
    for (int i = 0; i < count_per_lane; i++) begin
      lane_queue[0].push_back(make_dropped_hit(0));
      lane_queue[1].push_back(make_dropped_hit(1));
    end
  endtask

  task automatic wait_lanes_empty();
    int guard = 0;
    while (lane_queue[0].size() > 0 || lane_queue[1].size() > 0 || mx0_valid || mx1_valid) begin
      @(posedge clk_bx);
      guard++;
      if (guard > DRAIN_LIMIT_CYCLES) begin
        fail("hang", "lanes never took their hits");
        finish_run();
      end
    end
  endtask

  // everything accepted has left, and the partition has been quiet long enough to drop hits without a code
  task automatic drain();
    int saved_percent = out_ready_percent;
    int guard = 0;
    wait_lanes_empty();
    out_ready_percent = 100;
    while (inside_count > 0 || edge_index - last_activity_edge < DRAIN_QUIET_CYCLES) begin
      @(posedge clk_core);
      guard++;
      if (guard > DRAIN_LIMIT_CYCLES) begin
        fail("hang", $sformatf("partition hangs with %0d hits inside", inside_count));
        finish_run();
      end
    end
    discard_old();
    status_uncertain = 0;
    for (int lane = 0; lane < 2; lane++)
      while (pending[lane].size() > 0) begin
        model_hit(pending[lane][0], 0, 'x, edge_index);
        void'(pending[lane].pop_front());
        dropped_inside--;
      end
    resolve_commands();
    out_ready_percent = saved_percent;
  endtask

  task automatic check_register(logic [7:0] address);
    read_register(address);
    wait_reply();
  endtask

  // a fixed expected value, besides the model's
  task automatic expect_register(logic [7:0] address, logic [15:0] value);
    check_register(address);
    if (cfg_rdata !== value)
      fail("register value", $sformatf("register %h reads %h, expected %h", address, cfg_rdata, value));
  endtask

  // resets as the top delivers them
  task automatic apply_core_reset(int bx_cycles);
    @(posedge clk_bx);
    #(DRIVE_DELAY_NS);
    rst_core_n = 0;
    for (int lane = 0; lane < 2; lane++) begin
      discarded_hits += pending[lane].size();
      pending[lane].delete();
    end
    inside_count = 0;
    dropped_inside = 0;
    oldest_samples.delete();
    departures.delete();
    resolve_commands();
    hypotheses[0].reset_core();
    hypotheses = hypotheses[0:0];
    hypothesis_applied = hypothesis_applied[0:0];
    shadow.reset_core();
    repeat (bx_cycles) @(posedge clk_bx);
    #(DRIVE_DELAY_NS);
    rst_core_n = 1;
  endtask

  task automatic apply_bx_reset(int bx_cycles, real offset_ns);
    @(posedge clk_core);
    #(offset_ns);
    rst_bx_n = 0;
    generation++;
    discard_old();
    status_uncertain = 1;
    oldest_samples.delete();
    repeat (bx_cycles) @(posedge clk_bx);
    #(DRIVE_DELAY_NS);
    rst_bx_n = 1;
  endtask

  task automatic finish_run();
    if (pending[0].size() + pending[1].size() > 0)
      fail("output", $sformatf("%0d hits never came out", pending[0].size() + pending[1].size()));
    $display("settling may have begun at %0d bx edges", settle_starts);
    $display("hits accepted %0d, out %0d, discarded by resets %0d, core edges %0d", accepted_hits, output_hits,
             discarded_hits, edge_index);
    foreach (errors_by_kind[kind])
      $display("%0d errors of kind %s", errors_by_kind[kind], kind);
    if (error_count > 0)
      $display("BENCH FAIL: %0d errors", error_count);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // watchdog
  initial begin
    longint limit_ns = 4000000;
    void'($value$plusargs("limit_ns=%d", limit_ns));
    #(limit_ns * 1.0);
    fail("hang", "watchdog: the run did not finish");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // setup common to every run
  task automatic start_run(bit load);
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    rst_core_n = 0;
    rst_bx_n = 0;
    bc0_value = 0;
    cfg_valid = 0;
    cfg_data = '0;
    out_ready_percent = 100;
    live_traffic = 0;
    ordered_lanes = 0;
    lane_gap_percent = '{0, 0};
    lane_crossing = '{12'd4000, 12'd4000};
    code_spread = 0;
    strobe_mix = 0;
    advance_percent = 30;
    disorder_percent = 0;
    pixel_set = 0;
    tot_set = 0;
    code_set = 0;
    start_scoreboard();
    repeat (4) @(posedge clk_bx);
    #(DRIVE_DELAY_NS);
    rst_bx_n = 1;
    @(posedge clk_bx);
    #(DRIVE_DELAY_NS);
    rst_core_n = 1;
    checking = 1;
    repeat (2) @(posedge clk_bx);
    if (load) begin
      load_memories();
      drain();
    end
  endtask

  // runs
  task automatic run_workload();
    longint steady_start;
    start_run(1);

    // fill and drain rounds
    while (counted_cycles < 1000) begin
      int guard = 0;
      int stalled = 0;
      out_ready_percent = 0;
      queue_hits(60);

      // ready held low for several bx cycles means the FIFO is full, not a hit held for tag order
      while (stalled < 4) begin
        @(posedge clk_bx);
        if (mx0_valid && mx1_valid && !lane_ready_seen[0] && !lane_ready_seen[1])
          stalled++;
        else
          stalled = 0;
        guard++;
        if (guard > 2000) begin
          fail("hang", "lanes' ready never fell with out_ready at 0");
          finish_run();
        end
      end
      lane_queue[0].delete();
      lane_queue[1].delete();
      @(posedge clk_core);
      #(DRIVE_DELAY_NS);
      out_ready_percent = 100;
      out_ready = 1;
      measuring = 1;
      wait (inside_count == 0);
      measuring = 0;
      wait_lanes_empty();
      drain();
    end
    $display("FIGURE partition_hits_per_kcycle %0d", counted_hits * 1000 / counted_cycles);
    $display("rounds counted %0d cycles and %0d hits", counted_cycles, counted_hits);

    // steady full load for the activity
    steady_start = longint'($realtime);
    queue_hits(1500);
    wait_lanes_empty();
    drain();
    $display("FIGURE steady_start_ns %0d", steady_start);
    $display("FIGURE steady_end_ns %0d", longint'($realtime));
    check_register(REG_LENGTH);
    check_register(REG_NOSTROBE);
  endtask

  task automatic run_idle();
    start_run(0);
    lane_gap_percent = '{100, 100};

    // idle lanes and downlink still carry random data with valid at 0
    repeat (1000) begin
      @(posedge clk_bx);
      #(DRIVE_DELAY_NS);
      cfg_data = $urandom;
    end
    if (output_hits != 0 || accepted_hits != 0)
      fail("output", "traffic seen in an idle run");
  endtask

  task automatic run_reset_core();
    start_run(1);
    write_register(REG_PHASE, 16'd5000);
    write_register(REG_TRACK, 16'd3);
    write_register(REG_LENGTH, 16'd7000);
    write_register(REG_BANK, 16'd1);
    queue_hits(40);
    wait_lanes_empty();
    drain();

    // with a backlog and out_ready at 0
    out_ready_percent = 0;
    queue_hits(400);
    repeat (20) @(posedge clk_bx);
    apply_core_reset(3);
    repeat (30) @(posedge clk_bx);
    out_ready_percent = 100;
    repeat (30) @(posedge clk_bx);

    // with hits flowing
    out_ready_percent = 70;
    apply_core_reset(2);
    wait_lanes_empty();
    drain();
    check_register(REG_PHASE);
    check_register(REG_TRACK);
    check_register(REG_LENGTH);
    check_register(REG_BANK);
    check_register(REG_NOSTROBE);
  endtask

  task automatic run_reset_bx();
    start_run(1);
    write_register(REG_PHASE, 16'd6000);
    write_register(REG_BANK, 16'd1);
    queue_hits(40);
    wait_lanes_empty();
    drain();

    // with a backlog and out_ready at 0
    out_ready_percent = 0;
    queue_hits(400);
    repeat (20) @(posedge clk_bx);
    apply_bx_reset(3, 2.7);
    repeat (30) @(posedge clk_bx);
    out_ready_percent = 100;
    repeat (30) @(posedge clk_bx);

    // with hits flowing
    out_ready_percent = 80;
    apply_bx_reset(2, 3.9);
    repeat (40) @(posedge clk_bx);
    apply_bx_reset(1, 0.4);
    wait_lanes_empty();
    drain();
    check_register(REG_PHASE);
    check_register(REG_BANK);
    check_register(REG_LENGTH);
  endtask

  task automatic run_config();
    start_run(1);
    pixel_set = 16;
    tot_set = 8;
    code_set = 8;
    out_ready_percent = 80;
    lane_gap_percent = '{30, 30};
    queue_hits(1200);

    write_register(REG_PHASE, 16'd4500, 4'd15);
    read_register(REG_PHASE);
    write_register(REG_PHASE, 16'd5123, 4'd0, 8'hab);
    read_register(REG_PHASE);
    read_register(REG_TRACK);
    write_register(REG_TRACK, 16'h0002);
    write_memory(MEM_OFFSET, 16'd0, 64'h0102_0304_0506_0708);
    write_memory(MEM_OFFSET, 16'h fe10, 64'h1122_3344_5566_7788);
    write_memory(MEM_WALK, 16'd3, 64'hffff_ffff_ffff_0123);
    write_memory(MEM_WALK, 16'd5, 64'd7);
    for (int code = 0; code < 8; code++) begin
      write_memory(MEM_BIN0, 16'(code), 64'(code * 40 + 500));
      write_memory(MEM_BIN1, 16'(code) | 16'h0f80, 64'(code * 40 + 500 + LENGTH_RESET));
    end
    read_register(REG_BANK);
    write_register(REG_BANK, 16'h1234);
    read_register(REG_BANK);
    write_register(REG_LENGTH, 16'd6000);
    write_register(REG_NOSTROBE, 16'd1);
    write_register(8'h05, 16'hffff);
    read_register(8'h05);
    read_register(8'h34, 8'h12);
    write_memory(MEM_WALK, 16'd2, 64'd40000);
    write_register(REG_PHASE, 16'h1fff);
    write_register(REG_BANK, 16'd0);
    read_register(REG_PHASE);
    wait_reply();
    wait_lanes_empty();
    drain();

    // light traffic, so that a command issued late meets a hit that arrived after it
    out_ready_percent = 100;
    lane_gap_percent = '{85, 85};
    queue_hits(300);
    for (int step = 0; step < 12; step++) begin
      write_register(REG_PHASE, 16'(1000 + 600 * step));
      repeat ($urandom_range(12)) @(posedge clk_bx);
      write_memory(MEM_WALK, 16'($urandom_range(7)), 64'($urandom_range(900)));
      repeat ($urandom_range(12)) @(posedge clk_bx);
      write_register(REG_BANK, 16'd0);
    end
    wait_lanes_empty();
    drain();
    check_register(REG_LENGTH);
    check_register(REG_NOSTROBE);
    check_register(REG_BANK);
    check_register(REG_TRACK);
  endtask

  task automatic run_tracker();
    start_run(1);
    out_ready_percent = 90;

    // length held
    queue_hits(100);
    wait_lanes_empty();
    drain();
    check_register(REG_LENGTH);

    // drifting difference
    write_register(REG_TRACK, 16'd4);
    code_spread = 12;
    queue_hits(300);
    wait_lanes_empty();
    drain();
    check_register(REG_LENGTH);

    // frozen
    write_register(REG_TRACK, 16'h0014);
    queue_hits(100);
    write_register(REG_LENGTH, 16'd3000);
    wait_lanes_empty();
    drain();
    check_register(REG_LENGTH);
    write_register(REG_LENGTH, 16'd100);
    check_register(REG_LENGTH);
    check_register(REG_TRACK);
    queue_hits(50);
    wait_lanes_empty();
    drain();

    // fastest and slowest averaging
    write_register(REG_TRACK, 16'd0);
    queue_hits(100);
    wait_lanes_empty();
    drain();
    check_register(REG_LENGTH);
    write_register(REG_TRACK, 16'd15);
    write_register(REG_LENGTH, 16'd65535);
    queue_hits(100);
    wait_lanes_empty();
    drain();
    check_register(REG_LENGTH);

    // both ends of the length range, reached by hits
    write_register(REG_TRACK, 16'd0);
    code_spread = 0;
    code_set = 4;
    for (int code = 0; code < 4; code++) begin
      write_memory(MEM_BIN0, 16'(code), 64'd0);
      write_memory(MEM_BIN1, 16'(code), 64'hffff);
    end
    write_register(REG_BANK, 16'd0);
    queue_hits(20);
    wait_lanes_empty();
    drain();
    check_register(REG_LENGTH);
    for (int code = 0; code < 4; code++) begin
      write_memory(MEM_BIN0, 16'(code), 64'hffff);
      write_memory(MEM_BIN1, 16'(code), 64'd0);
    end
    write_register(REG_BANK, 16'd0);
    queue_hits(20);
    wait_lanes_empty();
    drain();
    check_register(REG_LENGTH);
  endtask

  localparam int NOSTROBE_BELOW_LIMIT_PER_LANE = 32767;
  localparam int NOSTROBE_BATCH = 4096;

  task automatic run_nostrobe();
    start_run(1);
    write_register(REG_PHASE, 16'd8191);
    strobe_mix = 60;
    out_ready_percent = 85;
    lane_gap_percent = '{20, 20};
    queue_hits(300);
    wait_lanes_empty();
    drain();
    check_register(REG_NOSTROBE);
    write_register(REG_NOSTROBE, 16'd0);
    check_register(REG_NOSTROBE);

    // a lone dropped hit still wakes the partition and shows progress
    lane_queue[0].push_back(make_lane_word(12'd77, 7'd3, 4'd2, 9'd10, 7'd5, 7'd5, 0, 0));
    fork
      begin
        bit progress_seen = 0;
        repeat (30) begin
          @(negedge clk_core);
          if (out_oldest_valid === 1'b1 && out_oldest === 12'd77)
            progress_seen = 1;
        end
        if (!progress_seen)
          fail("progress", "a hit without a valid code never showed in out_oldest");
      end
    join_none
    wait_lanes_empty();
    drain();
    check_register(REG_NOSTROBE);

    write_register(REG_PHASE, 16'd0);
    queue_hits(200);
    wait_lanes_empty();
    drain();
    check_register(REG_NOSTROBE);

    // saturation, both lanes at full rate
    // both lanes step one crossing a hit, from a few crossings behind the counter, so that their heads
    // carry one tag and go into the FIFO at the same bx edge
    out_ready_percent = 100;
    lane_gap_percent = '{0, 0};
    advance_percent = 100;
    lane_crossing = '{counter.crossing - 12'd8, counter.crossing - 12'd8};
    write_register(REG_NOSTROBE, 16'd0);
    expect_register(REG_NOSTROBE, 16'h0000);

    // one below the limit, in batches that wait_lanes_empty allows
    for (int left = NOSTROBE_BELOW_LIMIT_PER_LANE; left > 0; left -= NOSTROBE_BATCH) begin
      queue_dropped_hits(left < NOSTROBE_BATCH ? left : NOSTROBE_BATCH);
      wait_lanes_empty();
    end
    drain();
    expect_register(REG_NOSTROBE, 16'hfffe);

    // at the limit and past it
    lane_queue[0].push_back(make_dropped_hit(0));
    wait_lanes_empty();
    drain();
    expect_register(REG_NOSTROBE, 16'hffff);

    queue_dropped_hits(4);
    wait_lanes_empty();
    drain();
    expect_register(REG_NOSTROBE, 16'hffff);

    // a write clears it
    write_register(REG_NOSTROBE, 16'd0);
    expect_register(REG_NOSTROBE, 16'h0000);
  endtask

  task automatic run_skew();
    start_run(1);
    out_ready_percent = 75;

    // lane 1 runs ahead
    lane_crossing = '{12'd4090, 12'd4};
    advance_percent = 20;
    lane_gap_percent = '{10, 40};
    queue_hits(300);
    wait_lanes_empty();
    drain();

    // lane 0 runs ahead, lanes on equal tags, then matrix disorder
    lane_crossing = '{12'd100, 12'd90};
    lane_gap_percent = '{40, 0};
    queue_hits(300);
    wait_lanes_empty();
    lane_crossing = '{12'd200, 12'd200};
    advance_percent = 5;
    lane_gap_percent = '{0, 0};
    queue_hits(300);
    wait_lanes_empty();
    disorder_percent = 30;
    advance_percent = 30;
    lane_gap_percent = '{30, 30};
    out_ready_percent = 40;
    queue_hits(300);
    wait_lanes_empty();
    drain();
  endtask

  task automatic run_backpressure();
    start_run(1);
    for (int step = 0; step < 6; step++) begin
      out_ready_percent = 15 + 15 * step;
      queue_hits(150);
      wait_lanes_empty();
    end
    drain();
  endtask

  task automatic run_random();
    start_run(1);
    code_spread = $urandom_range(1) ? 6 : 0;
    strobe_mix = 10;
    disorder_percent = 10;
    lane_crossing = '{12'($urandom), 12'($urandom)};
    lane_crossing[1] = lane_crossing[0] + 12'($urandom_range(8));
    if ($urandom_range(1))
      write_register(REG_TRACK, 16'h0015);
    for (int step = 0; step < 8; step++) begin
      out_ready_percent = $urandom_range(30, 100);
      lane_gap_percent = '{$urandom_range(80), $urandom_range(80)};
      advance_percent = $urandom_range(5, 60);
      queue_hits(120);
      if ($urandom_range(1))
        write_register(REG_PHASE, 16'($urandom_range(8191)));
      wait_lanes_empty();
    end
    drain();
    check_register(REG_NOSTROBE);
    check_register(REG_LENGTH);
  endtask

  localparam int BC0_WINDOW = 48;
  localparam int HOLD_LEAD = 40;
  localparam int HOLD_TAIL = 4;
  localparam int OPEN_READY_PERCENT = 90;

  task automatic next_bx();
    @(posedge clk_bx);
    #(DRIVE_DELAY_NS);
  endtask

  // Hits flow from BC0_WINDOW crossings before a BC0 to BC0_WINDOW after it. With hold set, out_ready stays
  // low from HOLD_LEAD crossings before it until HOLD_TAIL after, so the full FIFO keeps both lane words
  // waiting at their ports while the BC0 passes.
  function automatic void pace_traffic(int count, bit hold);
    logic [11:0] distance = 12'(count) - counter.crossing;
    bit flowing = distance <= BC0_WINDOW || counter.crossing < BC0_WINDOW;

    // the last window's hits left thousands of crossings ago, beyond a modular compare
    if (flowing && !live_traffic)
      lane_out_known = '{0, 0};
    live_traffic = flowing;
    if (counter.crossing == HOLD_TAIL && distance > HOLD_LEAD)
      out_ready_percent = OPEN_READY_PERCENT;
    if (hold && distance <= HOLD_LEAD)
      out_ready_percent = 0;
  endfunction

  // bc0 is high in the bx cycle in which the counter stands at count, and the counter is 0 after that edge
  task automatic bc0_at(int count, bit hold = 0);
    while (counter.crossing != 12'(count)) begin
      pace_traffic(count, hold);
      next_bx();
    end
    pace_traffic(count, hold);
    bc0_value = 1;
    next_bx();
    bc0_value = 0;
  endtask

  task automatic bc0_tail();
    while (counter.crossing < BC0_WINDOW) begin
      pace_traffic(0, 0);
      next_bx();
    end
    live_traffic = 0;
  endtask

  task automatic run_bc0();
    start_run(1);
    ordered_lanes = 1;
    out_ready_percent = OPEN_READY_PERCENT;
    lane_gap_percent = '{20, 20};
    advance_percent = 0;
    live_age_limit = '{1, 8};
    live_truth = '{counter.sequence_number, counter.sequence_number};

    // across a wrap, then a BC0 with the restart flag clear
    while (counter.crossing != 12'd4000)
      next_bx();
    bc0_at(3);

    // short and long counts, the output held over 2048 and over the close pair 2100 and 5
    bc0_at(1);
    bc0_at(2);
    bc0_at(1000);
    live_age_limit = '{8, 1};
    bc0_at(2047);
    bc0_at(2048, 1);
    bc0_at(2100, 1);
    bc0_at(5, 1);
    live_age_limit = '{1, 8};
    bc0_at(4095);
    bc0_at(1000);
    bc0_tail();
    drain();

    // the bx reset ends a full count from sequence number 0, and the partition is empty
    apply_bx_reset(3, 2.0);
    status_uncertain = 0;
    lane_out_known = '{0, 0};
    bc0_at(3);
    bc0_at(2);
    bc0_tail();
    drain();

    // what the run went through
    $display("BC0s %0d, with both lanes busy %0d; offers by count %0d %0d %0d %0d, past a wrap %0d; held over a BC0 into count %0d %0d %0d",
             bc0_sent, bc0_busy, offers_by_count[COUNT_CURRENT], offers_by_count[COUNT_PREVIOUS],
             offers_by_count[COUNT_OLDER], offers_by_count[COUNT_NONE], offers_after_wrap,
             held_moves[COUNT_PREVIOUS], held_moves[COUNT_OLDER], held_moves[COUNT_NONE]);
    if (bc0_sent != 12 || bc0_busy != bc0_sent)
      fail("bc0 cover", "a BC0 was not sent, or passed with a lane empty");
    if (offers_by_count[COUNT_PREVIOUS] == 0 || offers_by_count[COUNT_OLDER] == 0 || offers_after_wrap == 0)
      fail("bc0 cover", "no lane word was mapped into the previous count, the one before it, or past a wrap");
    if (held_moves[COUNT_PREVIOUS] == 0 || held_moves[COUNT_OLDER] == 0)
      fail("bc0 cover", "no lane word waited at its port over one and over two BC0s");
  endtask

  // Both lanes offer a word at every bx edge, tagged with the crossing that
  // ends there, and out_ready is held at 0 for 1 to 40 bx cycles, each
  // length from an empty partition. Once the backlog is written the lanes
  // must take two words at every bx edge again.
  localparam int INTAKE_SETTLE = 10;
  localparam int INTAKE_WINDOW = 100;

  task automatic run_output_stall();
    int missed = 0;

    start_run(1);
    ordered_lanes = 1;
    lane_gap_percent = '{0, 0};
    for (int stall = 1; stall <= 40; stall++) begin
      longint taken;

      live_age_limit = '{0, 0};
      live_truth = '{counter.sequence_number, counter.sequence_number};
      lane_out_known = '{0, 0};
      live_traffic = 1;
      repeat (20) next_bx();
      out_ready_percent = 0;
      repeat (stall) next_bx();
      out_ready_percent = 100;
      repeat (INTAKE_SETTLE) next_bx();
      taken = accepted_hits;
      repeat (INTAKE_WINDOW) next_bx();
      taken = accepted_hits - taken;
      if (taken != 2 * INTAKE_WINDOW) begin
        missed++;
        fail("intake", $sformatf("after an output stall of %0d bx cycles the lanes took %0d words in %0d bx edges, expected %0d",
                       stall, taken, INTAKE_WINDOW, 2 * INTAKE_WINDOW));
      end
      live_traffic = 0;
      drain();
    end
    $display("output stalls of 1 to 40 bx cycles: %0d followed by less than two words per bx edge", missed);
  endtask

  function automatic logic [47:0] tagged_hit(int lane, logic [11:0] tag);
    logic [47:0] word = make_hit(lane);
    word[11:0] = tag;
    return word;
  endfunction

  // The counter copy holds B = 2714, P = 2710, N = 4, P2 = 2704, N2 = 6 and
  // F set, and out_ready is 1. At bx edge E, with C at 3, mx1's word tagged
  // 29 is taken, of no known count and so late. At E + 1 mx0's word tagged
  // 30, also late, and mx1's word tagged 1, sequence number 2715, are taken.
  // From the registered lag after the word tagged 1 is taken until it
  // leaves, out_oldest_valid must be 1 and out_oldest 2715.
  task automatic late_progress_case();
    string name = "late progress, one word behind two late ones";
    int errors_before;
    longint accepted = -1;
    longint left = -1;
    bit sample_valid [longint];
    logic [11:0] sample_oldest [longint];
    int samples = 0;
    int invalid = 0;
    int other = 0;

    start_run(1);
    errors_before = error_count;
    lane_gap_percent = '{100, 100};
    bc0_at(2703);
    bc0_at(5);
    bc0_at(3);
    live_traffic = 0;
    out_ready_percent = 100;
    lane_gap_percent = '{0, 0};
    if (counter.base != 12'd2714 || counter.previous_base != 12'd2710 || counter.previous_length != 13'd4
        || counter.older_base != 12'd2704 || counter.older_length != 13'd6 || !counter.restart)
      fail("setup", $sformatf("%s: the counter copy holds B %0d, P %0d, N %0d, P2 %0d, N2 %0d, F %b", name,
                     counter.base, counter.previous_base, counter.previous_length, counter.older_base,
                     counter.older_length, counter.restart));

    // mx1's words are driven after the edge at which C becomes 3, mx0's after the next one
    while (counter.crossing != 12'd2)
      next_bx();
    #(2.0);
    lane_queue[1].push_back(tagged_hit(1, 12'd29));
    lane_queue[1].push_back(tagged_hit(1, 12'd1));
    next_bx();
    #(4.0);
    lane_queue[0].push_back(tagged_hit(0, 12'd30));

    repeat (300) begin
      @(negedge clk_core);
      if (edge_index % 3 == 2 && mx1_valid === 1'b1 && mx1_ready === 1'b1 && lane_tag(mx1_data) == 12'd1)
        accepted = edge_index + 1;
      if (out_valid === 1'b1 && out_ready === 1'b1 && out_late === 1'b0 && out_crossing(out_data) == 12'd2715)
        left = edge_index + 1;
      sample_valid[edge_index] = out_oldest_valid === 1'b1;
      sample_oldest[edge_index] = out_oldest;
    end
    drain();

    if (accepted < 0 || left < 0)
      fail("late progress", $sformatf("%s: the word tagged 1 was %0s", name, accepted < 0 ? "never taken" : "never sent"));
    else
      for (longint k = accepted + 2; k < left; k++) begin
        samples++;
        if (!sample_valid[k])
          invalid++;
        else if (sample_oldest[k] != 12'd2715)
          other++;
      end
    if (invalid > 0 || other > 0)
      fail("late progress", $sformatf("%s: out_oldest_valid 0 after %0d and out_oldest not 2715 after %0d of %0d edges",
                     name, invalid, other, samples));
    $display("%s: the word of sequence number 2715 taken at core edge %0d and sent at %0d; after edges %0d to %0d out_oldest_valid was 0 %0d times and out_oldest not 2715 %0d times: %s",
             name, accepted, left, accepted + 2, left - 1, invalid, other, error_count == errors_before ? "PASS" : "FAIL");
  endtask

  // Both lanes offer each word in its own crossing, and about one word in
  // four carries instead a tag of no known count. BC0s end counts of 7 to
  // 41 crossings, so that such tags exist, and out_ready is 1 in 40 to 100%
  // of cycles. The progress outputs are checked after every core edge.
  task automatic late_progress_random();
    string name = "late progress, random";
    int errors_before = error_count;
    longint taken = accepted_hits;

    drain();
    ordered_lanes = 1;
    lane_out_known = '{0, 0};
    live_age_limit = '{0, 0};
    live_truth = '{counter.sequence_number, counter.sequence_number};
    late_percent = 25;
    late_offers = 0;
    strict_samples = 0;
    strict_misses = 0;
    strict_progress = 1;
    bc0_at(int'(counter.crossing) + 10);
    for (int round = 0; round < 60; round++) begin
      out_ready_percent = $urandom_range(40, 100);
      lane_gap_percent = '{$urandom_range(60), $urandom_range(60)};
      bc0_at($urandom_range(6, 40));
    end
    live_traffic = 0;
    late_percent = 0;
    drain();
    strict_progress = 0;
    if (late_offers == 0)
      fail("late progress", $sformatf("%s: no word of no known count was offered", name));
    $display("%s: %0d words taken, %0d of no known count offered, %0d of %0d samples of out_oldest_valid and out_oldest not as held: %s",
             name, accepted_hits - taken, late_offers, strict_misses, strict_samples,
             error_count == errors_before ? "PASS" : "FAIL");
  endtask

  task automatic run_late_progress();
    late_progress_case();
    late_progress_random();
  endtask

  // out_ready is 0 while each lane sends ten words of one crossing, which
  // all enter the partition, so that it settles about 1,024 crossings
  // later with no word at its ports. 76 crossings after that, lane 0
  // first offers a word of its own crossing a, which is not kept and waits
  // through the rest of the stall, and lane 1 first offers a word of
  // crossing a + 2000. out_ready rises once lane 0's word has waited 2,100
  // crossings. Both words must leave with their own sequence numbers, lane
  // 0's first, and from two core edges after its first offer until it
  // leaves out_oldest must be valid and no newer than lane 0's word. That
  // word's s is a until it has waited 1,984 crossings and Q - 1,984 after.
  localparam int LONG_WAIT_FILL = 10;
  localparam int LONG_WAIT_OFFER = 1100;
  localparam int LONG_WAIT_NEWER = 2000;
  localparam int LONG_WAIT_HOLD = 2100;

  task automatic run_long_wait();
    string name = "long wait, lane 0's word waiting 2100 crossings";
    int errors_before;
    logic [11:0] numbers [2];
    logic [11:0] current [2];
    longint offered [2] = '{-1, -1};
    longint left [2] = '{-1, -1};
    int order [$];
    int passed = 0;
    int checked = 0;
    longint first_pass = -1;
    longint start_edge;

    start_run(1);
    errors_before = error_count;
    start_edge = edge_index;
    ordered_lanes = 1;
    lane_out_known = '{0, 0};
    lane_gap_percent = '{0, 0};
    out_ready_percent = 0;
    next_bx();
    for (int i = 0; i < LONG_WAIT_FILL; i++) begin
      lane_queue[0].push_back(tagged_hit(0, counter.crossing));
      lane_queue[1].push_back(tagged_hit(1, counter.crossing));
    end
    repeat (LONG_WAIT_OFFER) next_bx();
    if (mx0_valid === 1'b1 || mx1_valid === 1'b1 || inside_count != 2 * LONG_WAIT_FILL)
      fail("long wait", $sformatf("%s: %0d words inside and a word at a port before lane 0's word", name, inside_count));

    numbers[0] = counter.crossing;
    lane_queue[0].push_back(tagged_hit(0, numbers[0]));
    numbers[1] = numbers[0] + 12'(LONG_WAIT_NEWER);
    current = numbers;

    fork
      begin
        while (counter.crossing != numbers[1])
          next_bx();
        lane_queue[1].push_back(tagged_hit(1, numbers[1]));
        repeat (LONG_WAIT_HOLD - LONG_WAIT_NEWER) next_bx();
        out_ready_percent = 100;
      end
      begin
        while (left[0] < 0 || left[1] < 0) begin
          @(negedge clk_core);
          for (int lane = 0; lane < 2; lane++)
            if (offer_edge[lane] >= 0 && (lane == 0 ? mx0_valid : mx1_valid) === 1'b1
                && lane_tag(lane == 0 ? mx0_data : mx1_data) == numbers[lane]) begin
              if (offered[lane] < 0)
                offered[lane] = offer_edge[lane];
              current[lane] = aged_number(lane, port_number[lane]);
            end
          if (out_valid === 1'b1 && out_ready === 1'b1 && out_late === 1'b0)
            for (int lane = 0; lane < 2; lane++)
              if (left[lane] < 0 && out_crossing(out_data) == current[lane] && (out_column(out_data) >= 16) == lane) begin
                left[lane] = edge_index + 1;
                order.push_back(lane);
              end
          if (offered[0] >= 0 && left[0] < 0 && edge_index >= offered[0] + 2) begin
            checked++;
            if (out_oldest_valid !== 1'b1
                || tag_age(counter.sequence_number, out_oldest) < tag_age(counter.sequence_number, current[0])) begin
              passed++;
              if (first_pass < 0)
                first_pass = edge_index;
            end
          end
          if (edge_index > start_edge + 3 * (LONG_WAIT_OFFER + LONG_WAIT_HOLD + 1000))
            break;
        end
      end
    join
    drain();

    if (left[0] < 0 || left[1] < 0)
      fail("long wait", $sformatf("%s: the word of lane 0 %0s and the word of lane 1 %0s", name,
                     left[0] < 0 ? "never left" : "left", left[1] < 0 ? "never left" : "left"));
    else if (order[0] != 0)
      fail("long wait", $sformatf("%s: the word of lane 1 (s %0d) left at core edge %0d before the word of lane 0 (s %0d) at %0d",
                     name, current[1], left[1], current[0], left[0]));
    if (passed > 0)
      fail("long wait", $sformatf("%s: out_oldest was invalid or newer than lane 0's word after %0d of %0d core edges, first after edge %0d",
                     name, passed, checked, first_pass));
    $display("%s: lane 0's word of s %0d, taken with s %0d, first offered at core edge %0d and sent at %0d, lane 1's of s %0d first offered at %0d and sent at %0d; out_oldest passed it after %0d of %0d edges: %s",
             name, numbers[0], current[0], offered[0], left[0], numbers[1], offered[1], left[1], passed, checked,
             error_count == errors_before ? "PASS" : "FAIL");
  endtask

  // Words of tag 0 first offered in crossing 0 of counts of 2 to 4,096
  // crossings, after a count that passed 4095 and after the bx reset, and
  // words that wait at their ports through BC0s and past an age of 1,984
  // crossings while a core reset holds ready low. Each lane's words must
  // leave with the out_crossing values listed here in turn, and the long
  // waiter with s = Q - 1,984 at the bx edge that takes it.
  logic [12:0] crossing_expected [2][$];

  function automatic void queue_tag(int lane, logic [11:0] tag, logic [12:0] expected);
    lane_queue[lane].push_back(tagged_hit(lane, tag));
    crossing_expected[lane].push_back(expected);
  endfunction

  // queued half a drive delay after the edge at which C becomes crossing, so first offered at the next edge
  task automatic offer_at(int crossing, int lane, logic [11:0] tag, logic [12:0] expected);
    do begin
      @(posedge clk_bx);
      #(DRIVE_DELAY_NS / 2);
    end while (counter.crossing != 12'(crossing));
    queue_tag(lane, tag, expected);
    #(DRIVE_DELAY_NS / 2);
  endtask

  // bc0 is high in the bx cycle in which C stands at count, and the lanes named are offered tag 0 in crossing 0
  task automatic restart_count(int count, bit offer0 = 0, bit offer1 = 0, logic [12:0] expected = 'x);
    while (counter.crossing != 12'(count))
      next_bx();
    bc0_value = 1;
    @(posedge clk_bx);
    #(DRIVE_DELAY_NS / 2);
    if (offer0)
      queue_tag(0, 12'd0, expected);
    if (offer1)
      queue_tag(1, 12'd0, expected);
    #(DRIVE_DELAY_NS / 2);
    bc0_value = 0;
  endtask

  task automatic run_crossing_field();
    string name = "crossing field";
    int errors_before;
    int count;
    int long_entry;
    int other_entry;
    logic [11:0] long_first;
    logic [11:0] other_number;
    logic [11:0] long_taken;
    logic [11:0] long_expected;
    bit long_seen = 0;
    int mismatches = 0;

    start_run(1);
    errors_before = error_count;
    out_ready_percent = 100;
    lane_gap_percent = '{0, 0};
    for (int lane = 0; lane < 2; lane++) begin
      crossing_log[lane].delete();
      crossing_expected[lane].delete();
    end
    logging_crossings = 1;

    // counts of 3, 2, 100, 3,564, 4,095 and 4,096 crossings, and a tag 0 offered late in its count
    restart_count(int'(counter.crossing) + 3);
    restart_count(2, 1, 1, {1'b1, 12'd2});
    restart_count(1, 1, 1, {1'b1, 12'd1});
    restart_count(99, 1, 0, {1'b1, 12'd99});
    offer_at(5, 1, 12'd0, {1'b1, 12'd99});
    restart_count(3563, 1, 1, {1'b1, 12'd3563});
    restart_count(4094, 1, 1, {1'b1, 12'd4094});
    restart_count(4095, 1, 1, {1'b1, 12'd4095});
    drain();

    // F clear after the wrap; lane 1 then waits through the BC0 that ends that count after crossing count + 6
    offer_at(0, 0, 12'd0, {1'b0, 12'd0});
    wait (crossing_log[0].size() == crossing_expected[0].size());
    fork
      apply_core_reset(40);
    join_none
    count = int'(counter.crossing) + 3;
    offer_at(count, 1, 12'd0, {1'b0, 12'd0});
    restart_count(count + 6, 1, 0, {1'b1, 12'(count + 6)});
    wait (rst_core_n === 1'b1);
    drain();

    // lane 0 waits through two BC0s and lane 1 through one
    fork
      apply_core_reset(120);
    join_none
    count = int'(counter.crossing) + 4;
    restart_count(count, 1, 0, {1'b1, 12'(count)});
    restart_count(10, 0, 1, {1'b1, 12'd10});
    restart_count(4);
    wait (rst_core_n === 1'b1);
    drain();

    // lane 0 waits about 2,100 crossings, lane 1 about 1,600
    fork
      apply_core_reset(2100);
    join_none
    count = int'(counter.crossing) + 4;
    long_entry = crossing_expected[0].size();
    restart_count(count, 1, 0, {1'b1, 12'(count)});
    long_first = counter.sequence_number;
    other_entry = crossing_expected[1].size();
    offer_at(500, 1, 12'd500, {1'b0, 12'd500});
    other_number = counter.sequence_number;
    fork
      begin
        do
          @(negedge clk_core);
        while (!(edge_index % 3 == 2 && mx0_valid === 1'b1 && mx0_ready === 1'b1));
        long_taken = counter.sequence_number;
        long_expected = port_sequence(0, mx0_data);
        long_seen = 1;
      end
    join_none
    wait (rst_core_n === 1'b1);
    drain();

    // tag 0 waiting through the bx reset
    fork
      apply_bx_reset(3, 1.0);
    join_none
    @(posedge clk_bx);
    #(DRIVE_DELAY_NS / 2);
    queue_tag(0, 12'd0, {1'b1, 12'd4095});
    queue_tag(1, 12'd0, {1'b1, 12'd4095});
    wait (rst_bx_n === 1'b0);
    wait (rst_bx_n === 1'b1);
    status_uncertain = 0;
    drain();
    logging_crossings = 0;

    // each lane's words as they left
    for (int lane = 0; lane < 2; lane++) begin
      if (crossing_log[lane].size() != crossing_expected[lane].size())
        fail("crossing field", $sformatf("%s: lane %0d sent %0d words, expected %0d", name, lane,
                       crossing_log[lane].size(), crossing_expected[lane].size()));
      foreach (crossing_expected[lane][i])
        if (i < crossing_log[lane].size() && (crossing_log[lane][i].crossing !== crossing_expected[lane][i]
                                              || crossing_log[lane][i].late)) begin
          mismatches++;
          fail("crossing field", $sformatf("%s: lane %0d word %0d left with out_crossing %s out_late %0d, expected %s",
                         name, lane, i, describe_crossing(crossing_log[lane][i].crossing), crossing_log[lane][i].late,
                         describe_crossing(crossing_expected[lane][i])));
        end
    end

    // s of the long waiters
    if (!long_seen || long_entry >= crossing_log[0].size() || other_entry >= crossing_log[1].size())
      fail("crossing field", $sformatf("%s: the long waiters were not both seen to leave", name));
    else begin
      if (tag_age(long_taken, long_first) < AGE_STOP)
        fail("crossing field", $sformatf("%s: lane 0's word was taken at an age of %0d crossings only", name,
                       tag_age(long_taken, long_first)));
      if (crossing_log[0][long_entry].number != long_expected)
        fail("crossing field", $sformatf("%s: lane 0's word first offered with s %0d and taken with Q %0d left with s %0d, expected %0d",
                       name, long_first, long_taken, crossing_log[0][long_entry].number, long_expected));
      if (crossing_log[1][other_entry].number != other_number)
        fail("crossing field", $sformatf("%s: lane 1's word first offered with s %0d left with s %0d", name,
                       other_number, crossing_log[1][other_entry].number));
      $display("%s: lane 0's word of s %0d taken at an age of %0d crossings left with s %0d and out_crossing %s",
               name, long_first, tag_age(long_taken, long_first), crossing_log[0][long_entry].number,
               describe_crossing(crossing_log[0][long_entry].crossing));
    end
    $display("%s: %0d and %0d words checked on lanes 0 and 1, %0d out_crossing values not as listed: %s", name,
             crossing_expected[0].size(), crossing_expected[1].size(), mismatches,
             error_count == errors_before ? "PASS" : "FAIL");
  endtask

  // a run names one test or several, separated by commas, which run in turn
  function automatic void split_names(string text, ref string names [$]);
    int start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  initial begin
    string test;
    string names [$];
    int seed = 1;
    checking = 0;
    measuring = 0;
    counted_cycles = 0;
    counted_hits = 0;
    error_count = 0;
    lane_accepted = '{0, 0};
    lane_ready_seen = '{0, 0};
    offer_edge = '{-1, -1};
    crossing_taken = '{0, 0};
    port_age = '{0, 0};
    rst_core_n = 0;
    rst_bx_n = 0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($urandom(seed));

    split_names(test, names);
    foreach (names[i]) begin
      if (i > 0 && pending[0].size() + pending[1].size() > 0)
        fail("output", $sformatf("%0d hits never came out", pending[0].size() + pending[1].size()));
      case (names[i])
        "workload": run_workload();
        "idle": run_idle();
        "reset_core": run_reset_core();
        "reset_bx": run_reset_bx();
        "config": run_config();
        "tracker": run_tracker();
        "nostrobe": run_nostrobe();
        "skew": run_skew();
        "backpressure": run_backpressure();
        "random": run_random();
        "bc0": run_bc0();
        "output_stall": run_output_stall();
        "late_progress": run_late_progress();
        "long_wait": run_long_wait();
        "crossing_field": run_crossing_field();
        default: fail("setup", {"unknown test ", names[i]});
      endcase
    end
    finish_run();
  end

endmodule
