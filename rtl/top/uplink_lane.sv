module uplink_lane #(
  parameter logic LANE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_hits_n,
  input  logic             scan_mode,
  input  logic [11:0]      sequence_number,
  input  logic [11:0]      sequence_number_next,
  input  logic             bx_edge_next,
  input  logic [3:0]       close_setting,
  input  logic [3:0]       close_setting_next,
  input  logic             clear_late,
  input  logic             clear_full,
  input  logic [1:0][47:0] stream_data,
  input  logic [1:0][12:0] stream_crossing,
  input  logic [1:0]       stream_valid,
  input  logic [1:0]       stream_late,
  output logic [1:0]       stream_ready,
  input  logic [1:0][11:0] stream_oldest,
  input  logic [1:0]       stream_oldest_valid,
  output logic [47:0]      uplink_data,
  output logic             uplink_valid,
  input  logic             uplink_ready,
  output logic [15:0]      late_count,
  output logic [15:0]      full_count,
  output logic             busy
);

  // lane resets
  // each reset is registered once inside the lane, so that its release reaches the
  // lane's registers from a local flop and not across the centre region. it asserts
  // at once and ends one lane clock later, while the gate is still held open. the hit
  // path takes either reset and the drop counts the core reset alone
  logic lane_reset_q;
  logic count_reset_q;
  logic lane_rst_n;
  logic count_rst_n;

  always_ff @(posedge clk or negedge rst_hits_n) begin
    if (!rst_hits_n) begin
      lane_reset_q <= 1'b0;
    end else begin
      lane_reset_q <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_reset_q <= 1'b0;
    end else begin
      count_reset_q <= 1'b1;
    end
  end

  assign lane_rst_n = lane_reset_q | scan_mode;
  assign count_rst_n = count_reset_q | scan_mode;

  // sequence and close delay copies. they load the next value in the core
  // cycle before a bx edge, so they are exact in every lane clock cycle but the first
  // after the gate opens, when the lane is empty. each input has its own set, and keep
  // stops synthesis from merging them
  logic [11:0]      sequence_load;
  logic [3:0]       setting_load;
  logic [3:0]       delay_load;
  logic [1:0][11:0] sequence_q;
  logic [2:0][3:0]  close_delay_q;

  assign sequence_load = bx_edge_next ? sequence_number_next : sequence_number;
  assign setting_load = bx_edge_next ? close_setting_next : close_setting;

  always_comb begin
    if (setting_load < 4'd2) begin
      delay_load = 4'd2;
    end else if (setting_load > 4'd8) begin
      delay_load = 4'd8;
    end else begin
      delay_load = setting_load;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_count_copy
    (* keep *)
    always_ff @(posedge clk or negedge lane_rst_n) begin
      if (!lane_rst_n) begin
        sequence_q[i] <= '0;
      end else begin
        sequence_q[i] <= sequence_load;
      end
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk or negedge lane_rst_n) begin
      if (!lane_rst_n) begin
        close_delay_q[i] <= 4'd2;
      end else begin
        close_delay_q[i] <= delay_load;
      end
    end
  end

  logic [1:0][1:0]  held_valid;
  logic [1:0][1:0]  held_late;
  logic [1:0][1:0][11:0] held_progress;
  logic [1:0]       merge_valid;
  logic [1:0][47:0] merge_word;
  logic [1:0][11:0] merge_sequence;
  logic [1:0][11:0] merge_progress;
  logic [1:0]       merge_late;
  logic [1:0]       merge_take;
  logic [1:0]       pending_counted;
  logic [1:0][11:0] pending_sequence;
  logic [1:0][11:0] pending_progress;
  logic [1:0]       pending_blocked;
  logic [1:0]       pending_taken;
  logic [1:0][11:0] progress;
  logic [1:0]       progress_idle;
  logic [1:0]       reached;
  logic             window_advance;
  logic             window_jump;
  logic [11:0]      window_follow;

  // skid buffer, merge register and progress per partition
  for (genvar i = 0; i < 2; i++) begin : g_input
    merge_input u_merge_input (
      .clk              (clk),
      .rst_n            (lane_rst_n),
      .partition_number ({LANE, 1'(i)}),
      .stream_data      (stream_data[i]),
      .stream_crossing  (stream_crossing[i]),
      .stream_valid     (stream_valid[i]),
      .stream_late      (stream_late[i]),
      .stream_ready     (stream_ready[i]),
      .held_valid       (held_valid[i]),
      .held_late        (held_late[i]),
      .held_progress    (held_progress[i]),
      .merge_valid      (merge_valid[i]),
      .merge_word       (merge_word[i]),
      .merge_sequence   (merge_sequence[i]),
      .merge_progress   (merge_progress[i]),
      .merge_late       (merge_late[i]),
      .merge_take       (merge_take[i])
    );

    progress_tracker u_progress (
      .clk              (clk),
      .rst_n            (lane_rst_n),
      .sequence_number  (sequence_q[i]),
      .window_advance   (window_advance),
      .window_jump      (window_jump),
      .window_follow    (window_follow),
      .close_delay      (close_delay_q[i]),
      .oldest           (stream_oldest[i]),
      .oldest_valid     (stream_oldest_valid[i]),
      .held_counted     (held_valid[i] & ~held_late[i]),
      .held_progress    (held_progress[i]),
      .merge_counted    (merge_valid[i] & ~merge_late[i]),
      .merge_progress   (merge_progress[i]),
      .pending_counted  (pending_counted[i]),
      .pending_sequence (pending_sequence[i]),
      .pending_progress (pending_progress[i]),
      .pending_blocked  (pending_blocked[i]),
      .pending_taken    (pending_taken[i]),
      .progress         (progress[i]),
      .idle             (progress_idle[i]),
      .reached          (reached[i])
    );
  end

  // reorder buffer
  logic        write_enable;
  logic [8:0]  write_address;
  logic [47:0] write_data;
  logic        read_ready;
  logic        read_enable;
  logic [8:0]  read_address;
  logic        read_ahead;
  logic        read_confirm;
  logic        read_cancel;
  logic [47:0] read_data;
  logic [1:0]  late_drops;
  logic [1:0]  full_drops;
  logic        reorder_busy;

  reorder_control u_reorder_control (
    .clk              (clk),
    .rst_n            (lane_rst_n),
    .close_delay      (close_delay_q[2]),
    .sequence_number  (sequence_q[0]),
    .inputs_empty     (held_valid == '0),
    .merge_valid      (merge_valid),
    .merge_word       (merge_word),
    .merge_sequence   (merge_sequence),
    .merge_progress   (merge_progress),
    .merge_late       (merge_late),
    .merge_take       (merge_take),
    .pending_counted  (pending_counted),
    .pending_sequence (pending_sequence),
    .pending_progress (pending_progress),
    .pending_blocked  (pending_blocked),
    .pending_taken    (pending_taken),
    .progress         (progress),
    .progress_idle    (progress_idle),
    .reached          (reached),
    .window_advance   (window_advance),
    .window_jump      (window_jump),
    .window_follow    (window_follow),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_data       (write_data),
    .read_ready       (read_ready),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_ahead       (read_ahead),
    .read_confirm     (read_confirm),
    .read_cancel      (read_cancel),
    .late_drops       (late_drops),
    .full_drops       (full_drops),
    .busy             (reorder_busy)
  );

  sram_2p_512x32 u_store_low (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[31:0]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[31:0])
  );

  sram_2p_512x16 u_store_high (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[47:32]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[47:32])
  );

  // uplink
  logic uplink_busy;

  uplink_buffer u_uplink_buffer (
    .clk          (clk),
    .rst_n        (lane_rst_n),
    .read_enable  (read_enable),
    .read_ahead   (read_ahead),
    .read_confirm (read_confirm),
    .read_cancel  (read_cancel),
    .read_data    (read_data),
    .read_ready   (read_ready),
    .uplink_data  (uplink_data),
    .uplink_valid (uplink_valid),
    .uplink_ready (uplink_ready),
    .busy         (uplink_busy)
  );

  // late and full counts
  drop_counter u_late_counter (
    .clk       (clk),
    .rst_n     (count_rst_n),
    .clear     (clear_late),
    .increment (late_drops),
    .count     (late_count)
  );

  drop_counter u_full_counter (
    .clk       (clk),
    .rst_n     (count_rst_n),
    .clear     (clear_full),
    .increment (full_drops),
    .count     (full_count)
  );

  // occupancy for the regional gate, including a hit handed over at this edge
  logic busy_q;

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= |(stream_valid & stream_ready) | (held_valid != '0) | (|merge_valid) | reorder_busy | uplink_busy;
    end
  end

  assign busy = busy_q;

endmodule
