module hit_pipeline #(
  parameter int CREDITS = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_either_n,
  input  logic        fifo_nonempty,
  input  logic [62:0] fifo_data,
  output logic        fifo_read,
  input  logic        command_toggle,
  input  logic        command_register,
  input  logic        command_memory,
  input  logic [1:0]  memory_select,
  input  logic [8:0]  command_address,
  input  logic [63:0] command_data,
  input  logic        transfer,
  output logic        result_valid,
  output logic [47:0] result_data,
  output logic [12:0] result_crossing,
  output logic        result_late,
  output logic        reciprocal_pending,
  output logic [4:0]  stage_valid,
  output logic [11:0] stage_tag [5],
  output logic [4:0]  stage_late,
  output logic [12:0] phase,
  output logic [4:0]  track,
  output logic [15:0] length,
  output logic        bank,
  output logic [15:0] nostrobe
);

  // issue: a pending command takes the slot, otherwise a hit is read
  // when the output side has a credit for it
  localparam int CREDIT_WIDTH = $clog2(CREDITS + 1);

  logic                    command_seen_q;
  logic [CREDIT_WIDTH-1:0] credit_q;
  logic                    command_pending;
  logic                    issue_hit;
  logic                    drop;

  assign command_pending = command_toggle ^ command_seen_q;
  assign issue_hit = ~command_pending & fifo_nonempty & (credit_q != CREDIT_WIDTH'(CREDITS));
  assign fifo_read = issue_hit;

  always_ff @(posedge clk or negedge rst_either_n) begin
    if (!rst_either_n) begin
      command_seen_q <= 1'b0;
    end else begin
      command_seen_q <= command_toggle;
    end
  end

  always_ff @(posedge clk or negedge rst_either_n) begin
    if (!rst_either_n) begin
      credit_q <= '0;
    end else begin
      credit_q <= credit_q + CREDIT_WIDTH'(issue_hit) - CREDIT_WIDTH'(transfer) - CREDIT_WIDTH'(drop);
    end
  end

  // stage 1: issued hit or command. Address and data of a command are
  // read from the decoder registers while the command moves down to the
  // tracker. The command issues on the first core edge after its last word,
  // and a gap and a header come before the next packet can overwrite them
  // three bx edges later, after the length write at stage 4.
  logic        s1_hit_q;
  logic [62:0] s1_word_q;
  logic        s1_write_phase_q;
  logic        s1_write_track_q;
  logic        s1_write_length_q;
  logic        s1_write_bank_q;
  logic        s1_write_nostrobe_q;
  logic        s1_write_offset_q;
  logic        s1_write_walk_q;
  logic        s1_write_bin0_q;
  logic        s1_write_bin1_q;

  logic register_command;
  logic memory_command;

  assign register_command = command_pending & command_register;
  assign memory_command = command_pending & command_memory;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_word_q <= '0;
      s1_write_phase_q <= 1'b0;
      s1_write_track_q <= 1'b0;
      s1_write_length_q <= 1'b0;
      s1_write_bank_q <= 1'b0;
      s1_write_nostrobe_q <= 1'b0;
      s1_write_offset_q <= 1'b0;
      s1_write_walk_q <= 1'b0;
      s1_write_bin0_q <= 1'b0;
      s1_write_bin1_q <= 1'b0;
    end else begin
      if (issue_hit) begin
        s1_word_q <= fifo_data;
      end
      s1_write_phase_q <= register_command & (command_address[7:0] == 8'h00);
      s1_write_track_q <= register_command & (command_address[7:0] == 8'h01);
      s1_write_length_q <= register_command & (command_address[7:0] == 8'h02);
      s1_write_bank_q <= register_command & (command_address[7:0] == 8'h03);
      s1_write_nostrobe_q <= register_command & (command_address[7:0] == 8'h04);
      s1_write_offset_q <= memory_command & (memory_select == 2'd0);
      s1_write_walk_q <= memory_command & (memory_select == 2'd1);
      s1_write_bin0_q <= memory_command & (memory_select == 2'd2);
      s1_write_bin1_q <= memory_command & (memory_select == 2'd3);
    end
  end

  // hit fields: uplink crossing, sequence number, partition column, row, tot
  logic [45:0] s1_fields;
  logic        s1_late;
  logic        s1_valid0;
  logic        s1_valid1;

  assign s1_fields = {s1_word_q[62:50], s1_word_q[11:0], s1_word_q[48], s1_word_q[22:19], s1_word_q[18:12], s1_word_q[31:23]};
  assign s1_late = s1_word_q[49];
  assign s1_valid0 = s1_word_q[46];
  assign s1_valid1 = s1_word_q[47];
  assign drop = s1_hit_q & ~s1_valid0 & ~s1_valid1;

  // registers, written in the slot of their command
  logic [3:0] track_shift;
  logic       track_freeze;

  partition_registers u_registers (
    .clk            (clk),
    .rst_n          (rst_n),
    .write_phase    (s1_write_phase_q),
    .write_track    (s1_write_track_q),
    .write_bank     (s1_write_bank_q),
    .write_nostrobe (s1_write_nostrobe_q),
    .write_data     (command_data[12:0]),
    .drop           (drop),
    .phase          (phase),
    .track_shift    (track_shift),
    .track_freeze   (track_freeze),
    .bank           (bank),
    .nostrobe       (nostrobe)
  );

  assign track = {track_freeze, track_shift};

  // table reads and configuration writes
  logic [15:0] bin0_data;
  logic [15:0] bin1_data;
  logic [63:0] offset_data;
  logic [15:0] walk_data;

  table_memories u_memories (
    .clk             (clk),
    .rst_n           (rst_n),
    .hit_valid       (s1_hit_q),
    .offset_word     ({s1_word_q[48], s1_word_q[22:19], s1_word_q[18:15]}),
    .tot             (s1_word_q[31:23]),
    .code0           (s1_word_q[38:32]),
    .code1           (s1_word_q[45:39]),
    .valid0          (s1_valid0),
    .valid1          (s1_valid1),
    .bank            (bank),
    .write_offset    (s1_write_offset_q),
    .write_walk      (s1_write_walk_q),
    .write_bin0      (s1_write_bin0_q),
    .write_bin1      (s1_write_bin1_q),
    .command_address (command_address),
    .command_data    (command_data),
    .bin0_data       (bin0_data),
    .bin1_data       (bin1_data),
    .offset_data     (offset_data),
    .walk_data       (walk_data)
  );

  // stages 2 and 3: memory access, register values of the issue slot
  logic        s2_hit_q;
  logic [45:0] s2_fields_q;
  logic        s2_late_q;
  logic        s2_valid0_q;
  logic        s2_valid1_q;
  logic [12:0] s2_phase_q;
  logic [3:0]  s2_shift_q;
  logic        s2_freeze_q;
  logic        s2_write_length_q;
  logic        s3_hit_q;
  logic [45:0] s3_fields_q;
  logic        s3_late_q;
  logic        s3_valid0_q;
  logic        s3_valid1_q;
  logic [13:0] s3_phase_q;
  logic [3:0]  s3_shift_q;
  logic        s3_freeze_q;
  logic        s3_write_length_q;

  // the phase takes 1 + K / 2 of the strobe spacing K into the time result
  logic [13:0] strobe_term;

  always_comb begin
    case ({s2_valid1_q, s2_valid0_q})
      2'b11: strobe_term = 14'd513;
      2'b10: strobe_term = 14'd1025;
      default: strobe_term = 14'd1;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_fields_q <= '0;
      s2_late_q <= 1'b0;
      s2_valid0_q <= 1'b0;
      s2_valid1_q <= 1'b0;
      s2_phase_q <= '0;
      s2_shift_q <= '0;
      s2_freeze_q <= 1'b0;
      s2_write_length_q <= 1'b0;
      s3_fields_q <= '0;
      s3_late_q <= 1'b0;
      s3_valid0_q <= 1'b0;
      s3_valid1_q <= 1'b0;
      s3_phase_q <= '0;
      s3_shift_q <= '0;
      s3_freeze_q <= 1'b0;
      s3_write_length_q <= 1'b0;
    end else begin
      s2_fields_q <= s1_fields;
      s2_late_q <= s1_late;
      s2_valid0_q <= s1_valid0;
      s2_valid1_q <= s1_valid1;
      s2_phase_q <= phase;
      s2_shift_q <= track_shift;
      s2_freeze_q <= track_freeze;
      s2_write_length_q <= s1_write_length_q;
      s3_fields_q <= s2_fields_q;
      s3_late_q <= s2_late_q;
      s3_valid0_q <= s2_valid0_q;
      s3_valid1_q <= s2_valid1_q;
      s3_phase_q <= {1'b0, s2_phase_q} + strobe_term;
      s3_shift_q <= s2_shift_q;
      s3_freeze_q <= s2_freeze_q;
      s3_write_length_q <= s2_write_length_q;
    end
  end

  // stage 3 to 4: offset byte, phase less walk, tracker step, first
  // multiplier stage. the offset is subtracted at stage 5, because the byte
  // select and a three-operand subtraction do not fit one cycle
  logic [7:0]  offset_byte;
  logic [17:0] phase_less_walk;

  assign offset_byte = offset_data[8*s3_fields_q[11:9] +: 8];
  assign phase_less_walk = {4'd0, s3_phase_q} - {2'd0, walk_data};

  logic [15:0] reciprocal;
  logic        length_change;

  delay_tracker u_tracker (
    .clk           (clk),
    .rst_n         (rst_n),
    .time0         (bin0_data),
    .time1         (bin1_data),
    .update        (s3_hit_q & s3_valid0_q & s3_valid1_q & ~s3_freeze_q),
    .shift         (s3_shift_q),
    .length_write  (s3_write_length_q),
    .length_data   (command_data[15:0]),
    .length        (length),
    .length_change (length_change)
  );

  reciprocal_divider u_divider (
    .clk           (clk),
    .rst_n         (rst_n),
    .length        (length),
    .length_change (length_change),
    .reciprocal    (reciprocal),
    .pending       (reciprocal_pending)
  );

  // the multipliers take the codes in the order of the time sum, so a
  // single valid code is counted twice without a select after the product
  logic [15:0] multiplicand_first;
  logic [15:0] multiplicand_second;
  logic [15:0] scaled_first;
  logic [15:0] scaled_second;

  assign multiplicand_first = s3_valid0_q ? bin0_data : bin1_data;
  assign multiplicand_second = s3_valid1_q ? bin1_data : bin0_data;

  multiplier_16x16 u_multiplier0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .multiplicand (multiplicand_first),
    .multiplier   (reciprocal),
    .product_high (scaled_first)
  );

  multiplier_16x16 u_multiplier1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .multiplicand (multiplicand_second),
    .multiplier   (reciprocal),
    .product_high (scaled_second)
  );

  // stages 4 and 5
  logic        s4_hit_q;
  logic [45:0] s4_fields_q;
  logic        s4_late_q;
  logic [17:0] s4_base_q;
  logic [7:0]  s4_offset_q;
  logic        s5_hit_q;
  logic [45:0] s5_fields_q;
  logic        s5_late_q;
  logic [17:0] s5_base_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_fields_q <= '0;
      s4_late_q <= 1'b0;
      s4_base_q <= '0;
      s4_offset_q <= '0;
      s5_fields_q <= '0;
      s5_late_q <= 1'b0;
      s5_base_q <= '0;
    end else begin
      s4_fields_q <= s3_fields_q;
      s4_late_q <= s3_late_q;
      s4_base_q <= phase_less_walk;
      s4_offset_q <= offset_byte;
      s5_fields_q <= s4_fields_q;
      s5_late_q <= s4_late_q;
      s5_base_q <= s4_base_q - {7'd0, s4_offset_q, 3'd0};
    end
  end

  // stage valid bits, cleared by either reset so that no hit outlives it
  always_ff @(posedge clk or negedge rst_either_n) begin
    if (!rst_either_n) begin
      s1_hit_q <= 1'b0;
      s2_hit_q <= 1'b0;
      s3_hit_q <= 1'b0;
      s4_hit_q <= 1'b0;
      s5_hit_q <= 1'b0;
    end else begin
      s1_hit_q <= issue_hit;
      s2_hit_q <= s1_hit_q & (s1_valid0 | s1_valid1);
      s3_hit_q <= s2_hit_q;
      s4_hit_q <= s3_hit_q;
      s5_hit_q <= s4_hit_q;
    end
  end

  // stage 5: time, clamp and output word
  logic [14:0] time_value;

  time_result u_time (
    .base   (s5_base_q),
    .first  (scaled_first),
    .second (scaled_second),
    .result (time_value)
  );

  assign result_valid = s5_hit_q;
  assign result_data = {s5_fields_q[32:0], time_value};
  assign result_crossing = s5_fields_q[45:33];
  assign result_late = s5_late_q;

  assign stage_valid = {s5_hit_q, s4_hit_q, s3_hit_q, s2_hit_q, s1_hit_q};
  assign stage_tag[0] = s1_word_q[11:0];
  assign stage_tag[1] = s2_fields_q[32:21];
  assign stage_tag[2] = s3_fields_q[32:21];
  assign stage_tag[3] = s4_fields_q[32:21];
  assign stage_tag[4] = s5_fields_q[32:21];
  assign stage_late = {s5_late_q, s4_late_q, s3_late_q, s2_late_q, s1_late};

endmodule
