package hit_model_pkg;

  // downlink
  localparam logic [15:0] SYNC_WORD = 16'hA55A;

  localparam logic [3:0] OP_REG_WRITE = 4'd1;
  localparam logic [3:0] OP_REG_READ = 4'd2;
  localparam logic [3:0] OP_MEM_WRITE = 4'd3;
  localparam logic [3:0] OP_BC0 = 4'd4;

  localparam logic [3:0] TARGET_TOP = 4'd8;
  localparam logic [3:0] TARGET_ALL = 4'd15;

  localparam logic [3:0] MEM_OFFSET = 4'd0;
  localparam logic [3:0] MEM_WALK = 4'd1;
  localparam logic [3:0] MEM_BIN0 = 4'd2;
  localparam logic [3:0] MEM_BIN1 = 4'd3;

  // partition registers
  localparam logic [7:0] REG_PHASE = 8'h00;
  localparam logic [7:0] REG_TRACK = 8'h01;
  localparam logic [7:0] REG_LENGTH = 8'h02;
  localparam logic [7:0] REG_BANK = 8'h03;
  localparam logic [7:0] REG_NOSTROBE = 8'h04;

  // top registers
  localparam logic [7:0] REG_CLOSE = 8'h00;
  localparam logic [7:0] REG_LATE0 = 8'h01;
  localparam logic [7:0] REG_LATE1 = 8'h02;
  localparam logic [7:0] REG_FULL0 = 8'h03;
  localparam logic [7:0] REG_FULL1 = 8'h04;

  // reset values and limits
  localparam int unsigned PHASE_RESET = 4096;
  localparam int unsigned TRACK_SHIFT_RESET = 6;
  localparam int unsigned LENGTH_RESET = 6400;
  localparam int unsigned LENGTH_MIN = 2048;
  localparam longint LQ_MIN = 64'd2048 * 256;
  localparam longint LQ_MAX = 64'd65535 * 256 + 255;
  localparam int STROBE_SPACING = 1024;
  localparam int TIME_MIN = -16384;
  localparam int TIME_MAX = 8191;
  localparam int CROSSING_UNITS = 8192;

  // a hit may be scaled with the reciprocal of a length up to this many issue slots old
  localparam int RECIPROCAL_LAG = 40;

  // matrix lane word
  function automatic logic [11:0] lane_tag(logic [47:0] word);
    return word[11:0];
  endfunction

  function automatic logic [6:0] lane_row(logic [47:0] word);
    return word[18:12];
  endfunction

  function automatic logic [3:0] lane_column(logic [47:0] word);
    return word[22:19];
  endfunction

  function automatic logic [8:0] lane_tot(logic [47:0] word);
    return word[31:23];
  endfunction

  function automatic logic [6:0] lane_code0(logic [47:0] word);
    return word[38:32];
  endfunction

  function automatic logic [6:0] lane_code1(logic [47:0] word);
    return word[45:39];
  endfunction

  function automatic logic lane_valid0(logic [47:0] word);
    return word[46];
  endfunction

  function automatic logic lane_valid1(logic [47:0] word);
    return word[47];
  endfunction

  function automatic logic lane_dropped(logic [47:0] word);
    return !word[46] && !word[47];
  endfunction

  function automatic logic [47:0] make_lane_word(logic [11:0] tag, logic [6:0] row, logic [3:0] column,
                                                 logic [8:0] tot, logic [6:0] code0, logic [6:0] code1,
                                                 logic valid0, logic valid1);
    return {valid1, valid0, code1, code0, tot, column, row, tag};
  endfunction

  // partition output word
  function automatic int out_time(logic [47:0] word);
    return int'($signed(word[14:0]));
  endfunction

  function automatic logic [8:0] out_tot(logic [47:0] word);
    return word[23:15];
  endfunction

  function automatic logic [6:0] out_row(logic [47:0] word);
    return word[30:24];
  endfunction

  function automatic logic [4:0] out_column(logic [47:0] word);
    return word[35:31];
  endfunction

  function automatic logic [11:0] out_crossing(logic [47:0] word);
    return word[47:36];
  endfunction

  function automatic logic [47:0] make_out_word(int time_value, logic [8:0] tot, logic [6:0] row,
                                                logic [4:0] column, logic [11:0] crossing);
    logic [14:0] time_bits;
    time_bits = time_value[14:0];
    return {crossing, column, row, tot, time_bits};
  endfunction

  // uplink word
  function automatic logic [12:0] up_time(logic [47:0] word);
    return word[12:0];
  endfunction

  function automatic logic [8:0] up_tot(logic [47:0] word);
    return word[21:13];
  endfunction

  function automatic logic [6:0] up_row(logic [47:0] word);
    return word[28:22];
  endfunction

  function automatic logic [4:0] up_column(logic [47:0] word);
    return word[33:29];
  endfunction

  function automatic logic [1:0] up_partition(logic [47:0] word);
    return word[35:34];
  endfunction

  function automatic logic [11:0] up_crossing(logic [47:0] word);
    return word[47:36];
  endfunction

  // crossing tags
  // a is older than b when (a - b) mod 4096 is 2048 or more
  function automatic bit tag_older(logic [11:0] a, logic [11:0] b);
    logic [11:0] difference;
    difference = a - b;
    return difference[11];
  endfunction

  function automatic int unsigned tag_age(logic [11:0] counter, logic [11:0] tag);
    logic [11:0] difference;
    difference = counter - tag;
    return difference;
  endfunction

  // top rebinning of a partition word into an uplink word
  function automatic logic [47:0] rebin(logic [47:0] part_word, int unsigned partition);
    int time_value;
    logic [11:0] crossing;
    logic [1:0] partition_bits;
    logic [12:0] time_bits;

    time_value = out_time(part_word);
    crossing = out_crossing(part_word);
    if (time_value < 0) begin
      crossing = crossing - 12'd1;
      time_value = time_value + CROSSING_UNITS;
      if (time_value < 0)
        time_value = 0;
    end

    partition_bits = partition[1:0];
    time_bits = time_value[12:0];
    return {crossing, partition_bits, out_column(part_word), out_row(part_word), out_tot(part_word), time_bits};
  endfunction

  // downlink headers
  function automatic logic [15:0] make_header(logic [3:0] opcode, logic [3:0] target, logic [3:0] memory);
    return {opcode, target, memory, 4'h0};
  endfunction

  function automatic int unsigned reciprocal_of(int unsigned length);
    return (64'd1 << 26) / length;
  endfunction

  // one partition as a transaction model. Hits and commands are applied in
  // issue order with process(), reg_write(), mem_write() and swap_bank(), and
  // reg_read() gives what a read would return now. process() returns 1 with
  // the expected output word, or 0 for a hit dropped for having no strobe.
  // The word uses the reciprocal of the current length, and alternatives then
  // holds the words for older reciprocals that the divider may still be using.
  // accepts() tests a seen word against both. Call settle() once the partition
  // has been idle long enough for the divider to catch up. length_moved tells
  // whether the last hit or register write changed L, which keeps wake up.
  class partition_model;

    logic [15:0] bin_table [2][256];
    logic [63:0] offset_memory [512];
    logic [15:0] walk_memory [512];

    int unsigned phase;
    int unsigned track_shift;
    bit track_freeze;
    longint lq;
    bit bank;
    int unsigned nostrobe;

    int unsigned recent_reciprocals [$];
    bit length_moved;
    logic [47:0] expected;
    logic [47:0] alternatives [$];

    function new();
      foreach (offset_memory[i])
        offset_memory[i] = '0;
      foreach (walk_memory[i])
        walk_memory[i] = '0;
      for (int table_index = 0; table_index < 2; table_index++)
        for (int address = 0; address < 256; address++)
          bin_table[table_index][address] = '0;
      reset_core();
    endfunction

    // core reset: registers and length, memories kept
    function void reset_core();
      phase = PHASE_RESET;
      track_shift = TRACK_SHIFT_RESET;
      track_freeze = 0;
      lq = longint'(LENGTH_RESET) * 256;
      bank = 0;
      nostrobe = 0;
      recent_reciprocals.delete();
      alternatives.delete();
    endfunction

    function partition_model copy();
      partition_model twin;
      twin = new();
      twin.bin_table = bin_table;
      twin.offset_memory = offset_memory;
      twin.walk_memory = walk_memory;
      twin.phase = phase;
      twin.track_shift = track_shift;
      twin.track_freeze = track_freeze;
      twin.lq = lq;
      twin.bank = bank;
      twin.nostrobe = nostrobe;
      twin.recent_reciprocals = recent_reciprocals;
      return twin;
    endfunction

    // registers and length only, memories are not compared
    function bit same_state(partition_model other);
      return phase == other.phase && track_shift == other.track_shift && track_freeze == other.track_freeze
             && lq == other.lq && bank == other.bank && nostrobe == other.nostrobe;
    endfunction

    function int unsigned length();
      return int'(lq >> 8);
    endfunction

    function int unsigned reciprocal();
      return reciprocal_of(length());
    endfunction

    function void settle();
      recent_reciprocals.delete();
    endfunction

    // every issue slot ages the reciprocals the divider may still hold
    function void note_issue();
      recent_reciprocals.push_front(reciprocal());
      while (recent_reciprocals.size() > RECIPROCAL_LAG)
        void'(recent_reciprocals.pop_back());
    endfunction

    function void reg_write(logic [15:0] address, logic [15:0] data);
      int unsigned length_before = length();
      note_issue();
      case (address[7:0])
        REG_PHASE: phase = data[12:0];
        REG_TRACK: begin
          track_shift = data[3:0];
          track_freeze = data[4];
        end
        REG_LENGTH: lq = longint'(data < LENGTH_MIN ? LENGTH_MIN : data) * 256;
        REG_BANK: bank = !bank;
        REG_NOSTROBE: nostrobe = 0;
        default: ;
      endcase
      length_moved = length() != length_before;
    endfunction

    function logic [15:0] reg_read(logic [15:0] address);
      case (address[7:0])
        REG_PHASE: return 16'(phase);
        REG_TRACK: return {11'd0, track_freeze, 4'(track_shift)};
        REG_LENGTH: return 16'(length());
        REG_BANK: return {15'd0, bank};
        REG_NOSTROBE: return 16'(nostrobe);
        default: return 16'd0;
      endcase
    endfunction

    function void swap_bank();
      reg_write({8'd0, REG_BANK}, 16'd0);
    endfunction

    // bin-table writes go to the bank that hits do not read
    function void mem_write(logic [3:0] memory, logic [15:0] address, logic [15:0] d0, logic [15:0] d1,
                            logic [15:0] d2, logic [15:0] d3);
      note_issue();
      case (memory)
        MEM_OFFSET: offset_memory[address[8:0]] = {d3, d2, d1, d0};
        MEM_WALK: walk_memory[address[8:0]] = d0;
        MEM_BIN0: bin_table[0][{!bank, address[6:0]}] = d0;
        MEM_BIN1: bin_table[1][{!bank, address[6:0]}] = d0;
        default: ;
      endcase
    endfunction

    // a packet as forwarded on cfg_data, header first; reads change nothing
    function void apply_packet(logic [15:0] words [$]);
      logic [3:0] opcode;
      opcode = words[0][15:12];
      if (opcode == OP_REG_WRITE)
        reg_write(words[1], words[2]);
      else if (opcode == OP_MEM_WRITE)
        mem_write(words[0][7:4], words[1], words[2], words[3], words[4], words[5]);
    endfunction

    // output word of one hit under a given reciprocal, no state change
    function logic [47:0] convert(logic [47:0] word, int unsigned lane, int unsigned reciprocal_value);
      logic [4:0] column;
      int unsigned pixel;
      longint t0, t1, scaled0, scaled1, average, offset, walk, time_value;
      logic [63:0] offset_word;

      column = {lane[0], lane_column(word)};
      pixel = 128 * column + lane_row(word);

      t0 = bin_table[0][{bank, lane_code0(word)}];
      t1 = bin_table[1][{bank, lane_code1(word)}];
      scaled0 = (t0 * reciprocal_value) >>> 16;
      scaled1 = (t1 * reciprocal_value) >>> 16;

      if (lane_valid0(word) && lane_valid1(word))
        average = (scaled0 + scaled1 - STROBE_SPACING) >>> 1;
      else if (lane_valid0(word))
        average = scaled0;
      else
        average = scaled1 - STROBE_SPACING;

      offset_word = offset_memory[pixel / 8];
      offset = (offset_word >> (8 * (pixel % 8))) & 64'hff;
      walk = walk_memory[lane_tot(word)];

      time_value = longint'(phase) - average - 8 * offset - walk;
      if (time_value < TIME_MIN)
        time_value = TIME_MIN;
      if (time_value > TIME_MAX)
        time_value = TIME_MAX;

      return make_out_word(int'(time_value), lane_tot(word), lane_row(word), column, lane_tag(word));
    endfunction

    function bit process(logic [47:0] word, int unsigned lane, output logic [47:0] result);
      longint t0, t1, delta;
      int unsigned length_before = length();

      alternatives.delete();
      length_moved = 0;
      if (lane_dropped(word)) begin
        note_issue();
        if (nostrobe < 65535)
          nostrobe++;
        result = 'x;
        return 0;
      end

      expected = convert(word, lane, reciprocal());
      foreach (recent_reciprocals[i])
        if (recent_reciprocals[i] != reciprocal()) begin
          logic [47:0] older;
          older = convert(word, lane, recent_reciprocals[i]);
          if (older != expected && !listed(older))
            alternatives.push_back(older);
        end
      result = expected;
      note_issue();

      // tracker
      if (lane_valid0(word) && lane_valid1(word) && !track_freeze) begin
        t0 = bin_table[0][{bank, lane_code0(word)}];
        t1 = bin_table[1][{bank, lane_code1(word)}];
        delta = 256 * (t1 - t0) - lq;
        lq = lq + (delta >>> track_shift);
        if (lq < LQ_MIN)
          lq = LQ_MIN;
        if (lq > LQ_MAX)
          lq = LQ_MAX;
      end
      length_moved = length() != length_before;
      return 1;
    endfunction

    function bit listed(logic [47:0] word);
      foreach (alternatives[i])
        if (alternatives[i] == word)
          return 1;
      return 0;
    endfunction

    // the last processed hit came out as seen
    function bit accepts(logic [47:0] seen);
      return seen == expected || listed(seen);
    endfunction

  endclass

endpackage
