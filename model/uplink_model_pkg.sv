package uplink_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import hit_model_pkg::*;

  localparam int SLOT_ENTRIES = 64;
  localparam int AGE_LIMIT = 9;
  localparam int PARTITIONS = 4;
  localparam int LANES = 8;

  // a command is issued within six core cycles (two bx edges) of its last
  // word, and a new length reaches the reciprocal within another 40 cycles
  localparam int COMMAND_EDGES = 2;
  localparam int RECIPROCAL_EDGES = 14;

  typedef enum int {RESTART_NONE, RESTART_BC0, RESTART_BX_RESET} restart_t;

  int errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
    else if (errors == 41)
      $display("ERROR further errors are counted but not shown");
  endfunction

  function automatic int unsigned close_delay(logic [3:0] value);
    if (value < 2)
      return 2;
    if (value > 8)
      return 8;
    return value;
  endfunction

  function automatic int uplink_of_lane(int lane);
    return lane / 4;
  endfunction

  // The counter restarts from 0 at a bx reset and two edges after a BC0
  // header. The internal bx reset is the port reset through two
  // synchronizer stages and a retiming register, all on bx. A bx reset
  // opens a new epoch. serial counts the crossings of the epoch without
  // wrapping and runs on through a BC0, as the crossing sequence does, so
  // that order, buckets and ages survive both the wrap and a BC0.
  // sequence_number is serial modulo 4096. base, previous_base and earlier_base
  // are the sequence numbers of crossing 0 of the current count and of the
  // two counts before it, previous_length and earlier_length the lengths of
  // those two counts, 4096 for a count that passed 4095 and 0 for none. A
  // bx reset loads them as a BC0 after a full count from sequence number 0.
  class crossing_counter;
    logic [11:0] value;
    logic [11:0] sequence_number;
    logic [11:0] base;
    logic [11:0] previous_base;
    logic [12:0] previous_length;
    logic [11:0] earlier_base;
    logic [12:0] earlier_length;
    bit restart_flag;
    longint serial;
    int epoch;
    bit in_reset;
    logic [11:0] count_before_restart;
    bit synchronizer [2];
    bit retimed;
    bit [1:0] bc0_pipe;
    // the number that each crossing had, by epoch and serial, so that a
    // hit's expected crossing does not depend on the registers that the
    // block keeps (the last three count bases)
    logic [11:0] numbers [longint];

    function new();
      clear();
      epoch = 0;
      in_reset = 1;
      count_before_restart = 0;
      synchronizer[0] = 0;
      synchronizer[1] = 0;
      retimed = 0;
    endfunction

    function void clear();
      value = 0;
      sequence_number = 0;
      base = 0;
      previous_base = 0;
      previous_length = 13'd4096;
      earlier_base = 0;
      earlier_length = 0;
      restart_flag = 1;
      serial = 0;
      bc0_pipe = 0;
    endfunction

    function longint number_key(int epoch_value, longint serial_value);
      return (longint'(epoch_value) << 32) + serial_value + 4096;
    endfunction

    // The number that the crossing of a serial had. A bx reset stands for a
    // BC0 after a full count that began at serial 0, so the crossings before
    // serial 0 of an epoch are numbered back from 4095.
    function logic [11:0] number_of(int epoch_value, longint serial_value);
      longint key;

      key = number_key(epoch_value, serial_value);
      if (numbers.exists(key))
        return numbers[key];
      return 12'(serial_value);
    endfunction

    // one bx edge, with the port level sampled there
    function restart_t step(bit reset_n, bit bc0_header);
      bit reset_acts;
      bit retimed_next;
      restart_t restart;

      if (!reset_n) begin
        synchronizer[0] = 0;
        synchronizer[1] = 0;
      end
      retimed_next = synchronizer[1];
      reset_acts = !(retimed && retimed_next);
      restart = RESTART_NONE;
      if (reset_acts) begin
        if (!in_reset) begin
          restart = RESTART_BX_RESET;
          count_before_restart = value;
          epoch++;
        end
        in_reset = 1;
        clear();
      end else begin
        in_reset = 0;
        serial++;
        sequence_number = 12'(serial);
        if (bc0_pipe[1]) begin
          count_before_restart = value;
          earlier_base = previous_base;
          earlier_length = previous_length;
          previous_base = base;
          previous_length = restart_flag ? 13'(value) + 13'd1 : 13'd4096;
          base = sequence_number;
          restart_flag = 1;
          value = 0;
          restart = RESTART_BC0;
        end else begin
          if (value == 12'hfff)
            restart_flag = 0;
          value = value + 12'd1;
        end
        bc0_pipe = {bc0_pipe[0], bc0_header};
      end

      numbers[number_key(epoch, serial)] = value;
      retimed = retimed_next;
      synchronizer[1] = synchronizer[0];
      synchronizer[0] = reset_n;
      return restart;
    endfunction

    // The count of a tag by the rows of the lane tag mapping, 0 for the
    // current one, 1 and 2 for the two before it and 3 for none. Call it
    // before the first edge that offers the word.
    function int lane_count(logic [11:0] tag);
      if (tag <= value)
        return 0;
      if (restart_flag && 13'(tag) < previous_length)
        return 1;
      if (restart_flag && 13'(tag) < earlier_length)
        return 2;
      return restart_flag ? 3 : 0;
    endfunction

    // The sequence number of the latest crossing with this number that has
    // begun.
    function logic [11:0] lane_sequence(logic [11:0] tag);
      case (lane_count(tag))
        1: return previous_base + tag;
        2: return earlier_base + tag;
        default: return base + tag;
      endcase
    endfunction

    // crossing number of a sequence number, trying the counts from the newest
    function logic [11:0] crossing_of(logic [11:0] number);
      logic [11:0] current;
      logic [11:0] previous;
      logic [11:0] earlier;

      current = number - base;
      previous = number - previous_base;
      earlier = number - earlier_base;
      if (current <= value)
        return current;
      if (restart_flag && 13'(previous) < previous_length)
        return previous;
      if (restart_flag && 13'(earlier) < earlier_length)
        return earlier;
      return current;
    endfunction

    // serial of a sequence number less than 2048 crossings old, else of one
    // still to come
    function longint serial_of(logic [11:0] number);
      logic [11:0] age;

      age = sequence_number - number;
      if (age < 12'd2048)
        return serial - longint'(age);
      return serial + longint'(12'(number - sequence_number));
    endfunction

  endclass

  // Configuration of one partition as a list of versions. A hit uses some
  // version from the newest one that was surely issued before it up to the
  // newest one at its delivery, because the order of a command and a hit
  // already in the hit FIFO is not visible at the ports.
  class configuration_history;
    partition_model live;
    partition_model versions [$];
    longint effective_edge [$];

    function new();
      live = new();
      commit(0);
    endfunction

    function void commit(longint edge_value);
      versions.push_back(live.copy());
      effective_edge.push_back(edge_value);
    endfunction

    function void apply_packet(logic [15:0] words [$], longint edge_value);
      bit length_write;

      length_write = words[0][15:12] == OP_REG_WRITE && words[1][7:0] == REG_LENGTH;
      live.apply_packet(words);
      live.settle();
      commit(edge_value + COMMAND_EDGES + (length_write ? RECIPROCAL_EDGES : 0));
    endfunction

    function void core_reset(longint edge_value);
      live.reset_core();
      commit(edge_value);
    endfunction

    // A hit with both codes valid moves the length in issue order, which is
    // acceptance order only while the hits of a partition are spaced or come
    // at one edge. Returns 1 when the length moved.
    function bit track(logic [47:0] lane_word, int lane, longint edge_value);
      longint previous;
      logic [47:0] result;

      previous = live.lq;
      void'(live.process(lane_word, lane % 2, result));
      live.settle();
      if (live.lq == previous)
        return 0;
      commit(edge_value + COMMAND_EDGES + RECIPROCAL_EDGES);
      return 1;
    endfunction

    function int version_at(longint edge_value);
      for (int v = versions.size() - 1; v > 0; v--)
        if (effective_edge[v] <= edge_value)
          return v;
      return 0;
    endfunction

    // A hit with a negative time moves to the crossing before its sequence
    // number, whose crossing number the top finds by its registers.
    function logic [47:0] uplink_word(int v, logic [47:0] lane_word, int lane, int partition,
                                      logic [11:0] crossing, logic [11:0] previous_crossing, output bit rebinned);
      partition_model model;
      logic [47:0] word;

      model = versions[v];
      word = rebin(model.convert(lane_word, lane % 2, model.reciprocal()), partition);
      rebinned = up_crossing(word) != lane_tag(lane_word);
      word[47:36] = rebinned ? previous_crossing : crossing;
      return word;
    endfunction
  endclass

  class hit_record;
    int lane;
    int partition;
    int uplink;
    logic [47:0] lane_word;
    int epoch;
    longint tag_serial;
    logic [11:0] number;
    logic [11:0] crossings [$];
    logic [11:0] previous_crossings [$];
    longint accept_edge;
    int next_version;
    logic [47:0] candidates [$];
    bit candidate_rebinned [$];
    longint bucket;
    bit dropped;
    bit delivered;
    bit discarded;
    realtime discard_time;
    bit late_allowed;
    bit late_required;
    bit age_checked;
    bit edge_checked;
  endclass

  // Expected hits per uplink lane, matched as a multiset: order inside a
  // crossing is free, so a seen word may match any pending hit of the same
  // pixel and time over threshold.
  class uplink_scoreboard;
    crossing_counter counter;
    configuration_history history [PARTITIONS];
    hit_record hits [$];
    hit_record pool [longint][$];
    hit_record reset_discards [$];
    real core_period_ns = 8.333;
    int bucket_size [longint];
    int bucket_delivered [longint];
    bit bucket_ambiguous [longint];
    int nostrobe [PARTITIONS];
    longint clear_edge [4];
    longint last_order [2];
    bit order_started [2];
    int delivered [2];
    int rebinned [2];
    int max_age [2];
    int max_checked_age [2];
    int checked [2];
    int over_age [2];
    int across_bc0 [2];
    int renamed [2];
    int wrong_crossing [2];
    // tag, expected and sent crossing of each word with a wrong crossing
    logic [11:0] wrong_tag [$];
    logic [11:0] wrong_expected [$];
    logic [11:0] wrong_sent [$];
    int wrong_uplink [$];
    int out_of_order [2];
    int rebinned_to [logic [11:0]];
    int pruned_at;
    int reset_discarded;
    int sent_after_reset;

    // age of the last word matched, and whether its hit is held to the limit
    longint last_age;
    bit last_age_checked;

    // hit of the last word matched, and the serial of the crossing it leaves in
    hit_record last_hit;
    longint last_serial;

    function new(crossing_counter counter);
      this.counter = counter;
      foreach (history[p])
        history[p] = new();
      foreach (nostrobe[p])
        nostrobe[p] = 0;
      foreach (clear_edge[i])
        clear_edge[i] = 0;
      pruned_at = 0;
      reset_discarded = 0;
      sent_after_reset = 0;
      for (int u = 0; u < 2; u++) begin
        last_order[u] = 0;
        order_started[u] = 0;
        delivered[u] = 0;
        rebinned[u] = 0;
        max_age[u] = 0;
        max_checked_age[u] = 0;
        checked[u] = 0;
        over_age[u] = 0;
        across_bc0[u] = 0;
        renamed[u] = 0;
        wrong_crossing[u] = 0;
        out_of_order[u] = 0;
      end
      last_age = 0;
      last_age_checked = 0;
      last_hit = null;
      last_serial = 0;
    endfunction

    function longint pool_key(int uplink, logic [1:0] partition, logic [4:0] column, logic [6:0] row,
                              logic [8:0] tot);
      return {uplink[0], partition, column, row, tot};
    endfunction

    function longint bucket_key(int uplink, int epoch, longint crossing_serial);
      return (longint'(epoch) << 33) + (longint'(uplink) << 32) + crossing_serial + 4096;
    endfunction

    function void expand(hit_record hit);
      configuration_history configuration;
      logic [47:0] word;
      bit rebinned;
      bit known;

      configuration = history[hit.partition];
      for (int v = hit.next_version; v < configuration.versions.size(); v++) begin
        word = configuration.uplink_word(v, hit.lane_word, hit.lane, hit.partition, hit.crossings[0],
                                         hit.previous_crossings[0], rebinned);
        known = 0;
        foreach (hit.candidates[i])
          if (hit.candidates[i] == word)
            known = 1;
        if (!known) begin
          hit.candidates.push_back(word);
          hit.candidate_rebinned.push_back(rebinned);
        end
      end
      hit.next_version = configuration.versions.size();
    endfunction

    function bit listed(logic [11:0] list [$], logic [11:0] crossing);
      foreach (list[i])
        if (list[i] == crossing)
          return 1;
      return 0;
    endfunction

    // The crossing field must be the hit's own crossing number, or for a hit
    // moved to the crossing before, the number that crossing had (see
    // name_crossings), whatever BC0s and crossings lie in the hit's life.
    function bit word_matches(hit_record hit, int index, logic [47:0] word);
      if (hit.candidates[index][35:0] != word[35:0])
        return 0;
      if (hit.candidate_rebinned[index])
        return listed(hit.previous_crossings, up_crossing(word));
      return listed(hit.crossings, up_crossing(word));
    endfunction

    // a word of a pending hit of this epoch that carries a wrong crossing
    function bit misnamed(hit_record hit, int index, logic [47:0] word, int epoch);
      return hit.epoch == epoch && hit.candidates[index][35:0] == word[35:0];
    endfunction

    // tag_serial is the serial of the crossing that the lane tag mapping
    // gave the hit and number its sequence number. By the registers before
    // the first edge that offered the hit, number is the crossing of its tag
    // and number - 1 that of previous_crossing; later registers may name
    // both otherwise.
    function hit_record accept(int lane, logic [47:0] lane_word, longint edge_value, int epoch,
                               longint tag_serial, logic [11:0] number, logic [11:0] previous_crossing,
                               bit discarded, bit late_allowed, bit age_checked);
      hit_record hit;
      logic [47:0] first;
      longint final_serial;

      hit = new();
      hit.lane = lane;
      hit.partition = lane / 2;
      hit.uplink = uplink_of_lane(lane);
      hit.lane_word = lane_word;
      hit.epoch = epoch;
      hit.tag_serial = tag_serial;
      hit.number = number;
      name_crossings(hit);
      hit.accept_edge = edge_value;
      hit.dropped = lane_dropped(lane_word);
      hit.discarded = discarded;
      hit.late_allowed = late_allowed;
      hit.age_checked = age_checked;
      hits.push_back(hit);

      if (discarded)
        return hit;
      if (hit.dropped) begin
        if (nostrobe[hit.partition] < 65535)
          nostrobe[hit.partition]++;
        return hit;
      end

      // the length that a hit moves applies only to the hits after it
      hit.next_version = history[hit.partition].version_at(edge_value);
      expand(hit);
      if (history[hit.partition].track(lane_word, lane, edge_value))
        hit.next_version = history[hit.partition].versions.size();
      first = hit.candidates[0];

      // A time below zero moves the hit into the crossing before it in the
      // sequence. From the first crossing after a bx reset that is crossing
      // 4095, which the window holds open like any other.
      final_serial = tag_serial - (hit.candidate_rebinned[0] ? 1 : 0);
      hit.bucket = bucket_key(hit.uplink, epoch, final_serial);
      if (!bucket_size.exists(hit.bucket)) begin
        bucket_size[hit.bucket] = 0;
        bucket_delivered[hit.bucket] = 0;
        bucket_ambiguous[hit.bucket] = 0;
      end
      bucket_size[hit.bucket]++;
      if (late_allowed)
        bucket_ambiguous[hit.bucket] = 1;

      pool[pool_key(hit.uplink, hit.partition, up_column(first), up_row(first), up_tot(first))].push_back(hit);
      return hit;
    endfunction

    function bit pending(hit_record hit);
      return !hit.delivered && !hit.discarded && !hit.dropped;
    endfunction

    // hits that must still arrive
    function int outstanding();
      int count;

      count = 0;
      foreach (hits[i])
        if (pending(hits[i]) && !hits[i].late_allowed)
          count++;
      return count;
    endfunction

    function int outstanding_in_partition(int partition);
      int count;

      count = 0;
      foreach (hits[i])
        if (pending(hits[i]) && hits[i].partition == partition)
          count++;
      return count;
    endfunction

    // A bx reset discards every hit inside, from the edge at which it
    // asserts. A word of such a hit that is taken at that very edge left
    // before the reset and is matched in deliver().
    function void new_epoch();
      foreach (hits[i])
        if (pending(hits[i])) begin
          hits[i].discarded = 1;
          hits[i].discard_time = $realtime;
          if (bucket_size.exists(hits[i].bucket))
            bucket_ambiguous[hits[i].bucket] = 1;
          reset_discards.push_back(hits[i]);
          reset_discarded++;
        end
      foreach (pool[key]) begin
        hit_record kept [$];

        foreach (pool[key][i])
          if (!pool[key][i].discarded)
            kept.push_back(pool[key][i]);
        pool[key] = kept;
      end
      while (reset_discards.size() > 4096)
        void'(reset_discards.pop_front());
    endfunction

    // the newest hit is tried first, because an older hit of an earlier reset can
    // have the same 36 bits, and its discard time would deny the word of the last
    // reset the core edge that the interface allows it
    function hit_record discarded_match(int uplink, logic [47:0] word);
      for (int i = reset_discards.size() - 1; i >= 0; i--)
        if (reset_discards[i].uplink == uplink && reset_discards[i].candidates.size() > 0
            && reset_discards[i].candidates[0][35:0] == word[35:0])
          return reset_discards[i];
      return null;
    endfunction

    // A hit leaves with its own tag, the number of the crossing of its
    // tag_serial, and a hit moved to the crossing before with the number that
    // the crossing of tag_serial - 1 had, from the counter's record of every
    // crossing: the last crossing of the count before after a BC0 that
    // restarted the count at the hit's crossing, and 4095 before the first
    // crossing after a bx reset. No later register state renames them.
    function void name_crossings(hit_record hit);
      hit.crossings.delete();
      hit.previous_crossings.delete();
      hit.crossings.push_back(lane_tag(hit.lane_word));
      hit.previous_crossings.push_back(counter.number_of(hit.epoch, hit.tag_serial - 1));
    endfunction

    // The expected names are fixed when a hit is taken; a restart changes
    // none of them.
    function void follow_restart();
    endfunction

    // only hits still pending are kept in the list
    function void prune();
      hit_record kept [$];

      foreach (hits[i])
        if (pending(hits[i]))
          kept.push_back(hits[i]);
      hits = kept;
    endfunction

    // hits of one epoch tagged before the given crossing that must still arrive
    function int outstanding_before(int epoch, longint serial);
      int count;

      count = 0;
      foreach (hits[i])
        if (pending(hits[i]) && hits[i].epoch == epoch && hits[i].tag_serial < serial)
          count++;
      return count;
    endfunction

    // a core reset discards every hit inside
    function void core_reset();
      foreach (hits[i])
        if (pending(hits[i]))
          hits[i].discarded = 1;
      pool.delete();
    endfunction

    function void core_reset_registers(longint edge_value);
      foreach (nostrobe[p])
        nostrobe[p] = 0;
      foreach (clear_edge[i])
        clear_edge[i] = edge_value;
    endfunction

    // counters LATE0, LATE1, FULL0, FULL1
    function void clear_counter(int index, longint edge_value);
      clear_edge[index] = edge_value;
    endfunction

    function void deliver(int uplink, logic [47:0] word, longint serial, int epoch);
      longint key;
      hit_record candidates [$];
      hit_record hit;
      int found;
      longint order;
      longint final_serial;
      longint age;
      bit rebinned_word;

      last_age_checked = 0;
      last_hit = null;
      if (up_partition(word) / 2 != uplink) begin
        fail($sformatf("uplink %0d sent word %012h of partition %0d", uplink, word, up_partition(word)));
        return;
      end

      key = pool_key(uplink, up_partition(word), up_column(word), up_row(word), up_tot(word));
      found = -1;
      if (pool.exists(key)) begin
        candidates = pool[key];
        for (int pass = 0; pass < 2 && found < 0; pass++)
          foreach (candidates[i]) begin
            if (pass == 1)
              expand(candidates[i]);
            foreach (candidates[i].candidates[j])
              if (found < 0 && word_matches(candidates[i], j, word)) begin
                found = i;
                rebinned_word = candidates[i].candidate_rebinned[j];
              end
          end
      end

      hit = null;
      if (found < 0) begin
        hit = discarded_match(uplink, word);
        // an uplink may still take the word at the head of its queue at
        // the first core edge after the reset's bx edge
        if (hit != null && $realtime - hit.discard_time < 1.5 * core_period_ns)
          return;
      end

      // a word that matches a pending hit in all but its crossing is that
      // hit, sent with a wrong crossing number
      if (found < 0 && pool.exists(key)) begin
        candidates = pool[key];
        foreach (candidates[i])
          foreach (candidates[i].candidates[j])
            if (found < 0 && misnamed(candidates[i], j, word, epoch)) begin
              found = i;
              rebinned_word = candidates[i].candidate_rebinned[j];
            end
        if (found >= 0) begin
          hit_record named;
          logic [11:0] expected;
          string moved;

          named = candidates[found];
          expected = rebinned_word ? named.previous_crossings[0] : named.crossings[0];
          moved = "";
          if (rebinned_word)
            moved = ", moved to the crossing before";
          wrong_crossing[uplink]++;
          wrong_tag.push_back(lane_tag(named.lane_word));
          wrong_expected.push_back(expected);
          wrong_sent.push_back(up_crossing(word));
          wrong_uplink.push_back(uplink);
          fail($sformatf("uplink %0d word %012h of lane %0d left with crossing %0d, expected %0d (tag %0d%s)",
                         uplink, word, named.lane, up_crossing(word), expected, lane_tag(named.lane_word), moved));
        end
      end

      if (found < 0) begin
        if (hit != null)
          sent_after_reset++;
        if (hit != null)
          fail($sformatf("uplink %0d word %012h (crossing %0d) of lane %0d, inside at a bx reset, was sent after it",
                         uplink, word, up_crossing(word), hit.lane));
        else if (pool.exists(key) && pool[key].size() > 0)
          fail($sformatf("uplink %0d word %012h (crossing %0d, time %0d) matches no pending hit, expected %012h",
                         uplink, word, up_crossing(word), up_time(word), pool[key][0].candidates[0]));
        else
          fail($sformatf("uplink %0d word %012h (partition %0d column %0d row %0d crossing %0d) matches no hit offered",
                         uplink, word, up_partition(word), up_column(word), up_row(word), up_crossing(word)));
        return;
      end

      hit = pool[key][found];
      pool[key].delete(found);
      if (pool[key].size() == 0)
        pool.delete(key);
      hit.delivered = 1;
      delivered[uplink]++;
      if (hit.late_required)
        fail($sformatf("uplink %0d word %012h of lane %0d, mapped to no known count, was sent", uplink, word,
                       hit.lane));
      if (delivered[0] + delivered[1] >= pruned_at + 1024) begin
        prune();
        pruned_at = delivered[0] + delivered[1];
      end
      bucket_delivered[hit.bucket]++;
      if (rebinned_word) begin
        rebinned[uplink]++;
        if (!rebinned_to.exists(up_crossing(word)))
          rebinned_to[up_crossing(word)] = 0;
        rebinned_to[up_crossing(word)]++;
        if (up_crossing(word) != 12'(lane_tag(hit.lane_word) - 1))
          across_bc0[uplink]++;
      end
      if (up_crossing(word) != (rebinned_word ? hit.previous_crossings[0] : hit.crossings[0]))
        renamed[uplink]++;

      // serial is Q after the edge of the transfer, and a rebinned hit is
      // aged from the crossing it moved to
      final_serial = hit.tag_serial - (rebinned_word ? 1 : 0);
      age = serial - final_serial;
      last_age = age;
      last_hit = hit;
      last_serial = final_serial;
      last_age_checked = hit.age_checked && hit.epoch == epoch;
      if (hit.epoch == epoch && age > max_age[uplink])
        max_age[uplink] = age;
      if (hit.age_checked && hit.epoch == epoch) begin
        checked[uplink]++;
        if (age > max_checked_age[uplink])
          max_checked_age[uplink] = age;
        if (age > AGE_LIMIT) begin
          over_age[uplink]++;
          fail($sformatf("uplink %0d word %012h of lane %0d left with age %0d (tag %0d%s), limit %0d",
                         uplink, word, hit.lane, age, lane_tag(hit.lane_word), rebinned_word ? ", rebinned" : "",
                         AGE_LIMIT));
        end
      end

      // crossings leave each lane in order, epoch by epoch
      order = (longint'(hit.epoch) << 32) + final_serial + 4096;
      if (order_started[uplink] && order < last_order[uplink]) begin
        out_of_order[uplink]++;
        fail($sformatf("uplink %0d crossing %0d (word %012h) sent after a later crossing",
                       uplink, up_crossing(word), word));
      end
      if (!order_started[uplink] || order > last_order[uplink])
        last_order[uplink] = order;
      order_started[uplink] = 1;
    endfunction

    // After the drain every hit that was not delivered needs a reason, and
    // the reasons since each counter was last cleared give LATE and FULL.
    function void account(output int late_lost [2], output int full_lost [2], output bit full_exact [2],
                          output int lost [2]);
      for (int u = 0; u < 2; u++) begin
        late_lost[u] = 0;
        lost[u] = 0;
        full_lost[u] = 0;
        full_exact[u] = 1;
      end

      foreach (bucket_size[key]) begin
        int u;

        u = int'((key >> 32) & 1);
        if (bucket_size[key] > SLOT_ENTRIES) begin
          if (bucket_ambiguous[key])
            full_exact[u] = 0;
          else if (bucket_delivered[key] != SLOT_ENTRIES)
            fail($sformatf("uplink %0d: a crossing with %0d hits delivered %0d, expected %0d",
                           u, bucket_size[key], bucket_delivered[key], SLOT_ENTRIES));
        end
      end

      foreach (hits[i]) begin
        hit_record hit;

        hit = hits[i];
        if (!pending(hit))
          continue;
        if (hit.late_allowed) begin
          if (hit.accept_edge >= clear_edge[hit.uplink])
            late_lost[hit.uplink]++;
        end else if (bucket_size[hit.bucket] > SLOT_ENTRIES) begin
          if (hit.accept_edge >= clear_edge[2 + hit.uplink])
            full_lost[hit.uplink]++;
        end else begin
          if (lost[0] + lost[1] < 10)
            fail($sformatf("hit lost: lane %0d word %012h accepted at bx edge %0d, expected uplink %0d word %012h",
                           hit.lane, hit.lane_word, hit.accept_edge, hit.uplink, hit.candidates[0]));
          else
            errors++;
          lost[hit.uplink]++;
        end
      end
    endfunction
  endclass

endpackage
