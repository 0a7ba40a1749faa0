module ishim_hf (
  input  logic        clk_core,
  input  logic        clk_bx,
  input  logic        rst_core_n,
  input  logic        rst_bx_n,
  input  logic [47:0] mx0_data,
  input  logic [47:0] mx1_data,
  input  logic [47:0] mx2_data,
  input  logic [47:0] mx3_data,
  input  logic [47:0] mx4_data,
  input  logic [47:0] mx5_data,
  input  logic [47:0] mx6_data,
  input  logic [47:0] mx7_data,
  input  logic        mx0_valid,
  input  logic        mx1_valid,
  input  logic        mx2_valid,
  input  logic        mx3_valid,
  input  logic        mx4_valid,
  input  logic        mx5_valid,
  input  logic        mx6_valid,
  input  logic        mx7_valid,
  output logic        mx0_ready,
  output logic        mx1_ready,
  output logic        mx2_ready,
  output logic        mx3_ready,
  output logic        mx4_ready,
  output logic        mx5_ready,
  output logic        mx6_ready,
  output logic        mx7_ready,
  input  logic [15:0] dl_data,
  output logic [47:0] ul0_data,
  output logic [47:0] ul1_data,
  output logic        ul0_valid,
  output logic        ul1_valid,
  input  logic        ul0_ready,
  input  logic        ul1_ready,
  output logic [15:0] st_data,
  output logic        st_valid,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic core_reset_n;
  logic bx_reset_n;
  logic bx_reset_next_n;
  logic hit_reset_n;

  reset_control u_reset_control (
    .clk_core      (clk_core),
    .clk_bx        (clk_bx),
    .rst_core_in_n (rst_core_n),
    .rst_bx_in_n   (rst_bx_n),
    .scan_mode     (scan_mode),
    .rst_core_n    (core_reset_n),
    .rst_bx_n      (bx_reset_n),
    .rst_bx_next_n (bx_reset_next_n)
  );

  // either reset discards the hits in the uplink lanes. both change only at bx edges
  assign hit_reset_n = core_reset_n & bx_reset_n;

  // downlink, crossing counter and register replies
  logic [15:0]      cfg_data;
  logic [3:0]       cfg_valid;
  logic             bc0;
  logic [3:0]       close_setting;
  logic [3:0]       close_setting_next;
  logic [1:0]       clear_late;
  logic [1:0]       clear_full;
  logic             read_request;
  logic             read_top;
  logic [1:0]       read_partition;
  logic [7:0]       read_address;
  logic [11:0]      sequence_number;
  logic [11:0]      sequence_number_next;
  logic             bx_edge_next;
  logic [1:0][15:0] late_count;
  logic [1:0][15:0] full_count;
  logic [3:0][15:0] partition_rdata;

  downlink_receiver u_downlink (
    .clk_bx             (clk_bx),
    .rst_bx_n           (bx_reset_n),
    .rst_bx_next_n      (bx_reset_next_n),
    .core_running       (core_reset_n),
    .dl_data            (dl_data),
    .cfg_data           (cfg_data),
    .cfg_valid          (cfg_valid),
    .bc0                (bc0),
    .close_setting      (close_setting),
    .close_setting_next (close_setting_next),
    .clear_late         (clear_late),
    .clear_full         (clear_full),
    .read_request       (read_request),
    .read_top           (read_top),
    .read_partition     (read_partition),
    .read_address       (read_address)
  );

  crossing_counter u_crossing_counter (
    .clk_bx               (clk_bx),
    .rst_bx_n             (bx_reset_n),
    .rst_bx_next_n        (bx_reset_next_n),
    .clk_core             (clk_core),
    .rst_core_n           (core_reset_n),
    .sequence_number      (sequence_number),
    .sequence_number_next (sequence_number_next),
    .bx_edge_next         (bx_edge_next)
  );

  status_reply u_status_reply (
    .clk_bx          (clk_bx),
    .rst_bx_n        (bx_reset_n),
    .read_request    (read_request),
    .read_top        (read_top),
    .read_partition  (read_partition),
    .read_address    (read_address),
    .close_setting   (close_setting),
    .late_count      (late_count),
    .full_count      (full_count),
    .partition_rdata (partition_rdata),
    .st_data         (st_data),
    .st_valid        (st_valid)
  );

  // clock control
  logic [3:0] partition_wake;
  logic [3:0] partition_clk;
  logic [1:0] lane_clk;
  logic [1:0] lane_busy;

  clock_control u_clock_control (
    .clk_core       (clk_core),
    .clk_bx         (clk_bx),
    .rst_core_n     (core_reset_n),
    .rst_bx_n       (bx_reset_n),
    .scan_en        (scan_en),
    .partition_wake (partition_wake),
    .cfg_valid      (cfg_valid),
    .lane_busy      (lane_busy),
    .lane_clear     (clear_late | clear_full),
    .partition_clk  (partition_clk),
    .lane_clk       (lane_clk)
  );

  // the partitions' copies of the counter follow its sequence through each wrap
  logic sequence_wrap;

  assign sequence_wrap = &sequence_number;

  // partitions, west to east, with scan chains passed from one to the next
  logic [3:0][47:0] stream_data;
  logic [3:0][12:0] stream_crossing;
  logic [3:0]       stream_valid;
  logic [3:0]       stream_late;
  logic [3:0]       stream_ready;
  logic [3:0][11:0] stream_oldest;
  logic [3:0]       stream_oldest_valid;
  logic [2:0][7:0]  scan_link;

  hit_partition u_part0 (
    .clk_core         (partition_clk[0]),
    .clk_bx           (clk_bx),
    .rst_core_n       (core_reset_n),
    .rst_bx_n         (bx_reset_n),
    .bc0              (bc0),
    .sequence_wrap    (sequence_wrap),
    .mx0_data         (mx0_data),
    .mx1_data         (mx1_data),
    .mx0_valid        (mx0_valid),
    .mx1_valid        (mx1_valid),
    .mx0_ready        (mx0_ready),
    .mx1_ready        (mx1_ready),
    .out_data         (stream_data[0]),
    .out_crossing     (stream_crossing[0]),
    .out_valid        (stream_valid[0]),
    .out_late         (stream_late[0]),
    .out_ready        (stream_ready[0]),
    .out_oldest       (stream_oldest[0]),
    .out_oldest_valid (stream_oldest_valid[0]),
    .cfg_valid        (cfg_valid[0]),
    .cfg_data         (cfg_data),
    .cfg_rdata        (partition_rdata[0]),
    .wake             (partition_wake[0]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_link[0])
  );

  hit_partition u_part1 (
    .clk_core         (partition_clk[1]),
    .clk_bx           (clk_bx),
    .rst_core_n       (core_reset_n),
    .rst_bx_n         (bx_reset_n),
    .bc0              (bc0),
    .sequence_wrap    (sequence_wrap),
    .mx0_data         (mx2_data),
    .mx1_data         (mx3_data),
    .mx0_valid        (mx2_valid),
    .mx1_valid        (mx3_valid),
    .mx0_ready        (mx2_ready),
    .mx1_ready        (mx3_ready),
    .out_data         (stream_data[1]),
    .out_crossing     (stream_crossing[1]),
    .out_valid        (stream_valid[1]),
    .out_late         (stream_late[1]),
    .out_ready        (stream_ready[1]),
    .out_oldest       (stream_oldest[1]),
    .out_oldest_valid (stream_oldest_valid[1]),
    .cfg_valid        (cfg_valid[1]),
    .cfg_data         (cfg_data),
    .cfg_rdata        (partition_rdata[1]),
    .wake             (partition_wake[1]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_link[0]),
    .scan_out         (scan_link[1])
  );

  hit_partition u_part2 (
    .clk_core         (partition_clk[2]),
    .clk_bx           (clk_bx),
    .rst_core_n       (core_reset_n),
    .rst_bx_n         (bx_reset_n),
    .bc0              (bc0),
    .sequence_wrap    (sequence_wrap),
    .mx0_data         (mx4_data),
    .mx1_data         (mx5_data),
    .mx0_valid        (mx4_valid),
    .mx1_valid        (mx5_valid),
    .mx0_ready        (mx4_ready),
    .mx1_ready        (mx5_ready),
    .out_data         (stream_data[2]),
    .out_crossing     (stream_crossing[2]),
    .out_valid        (stream_valid[2]),
    .out_late         (stream_late[2]),
    .out_ready        (stream_ready[2]),
    .out_oldest       (stream_oldest[2]),
    .out_oldest_valid (stream_oldest_valid[2]),
    .cfg_valid        (cfg_valid[2]),
    .cfg_data         (cfg_data),
    .cfg_rdata        (partition_rdata[2]),
    .wake             (partition_wake[2]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_link[1]),
    .scan_out         (scan_link[2])
  );

  hit_partition u_part3 (
    .clk_core         (partition_clk[3]),
    .clk_bx           (clk_bx),
    .rst_core_n       (core_reset_n),
    .rst_bx_n         (bx_reset_n),
    .bc0              (bc0),
    .sequence_wrap    (sequence_wrap),
    .mx0_data         (mx6_data),
    .mx1_data         (mx7_data),
    .mx0_valid        (mx6_valid),
    .mx1_valid        (mx7_valid),
    .mx0_ready        (mx6_ready),
    .mx1_ready        (mx7_ready),
    .out_data         (stream_data[3]),
    .out_crossing     (stream_crossing[3]),
    .out_valid        (stream_valid[3]),
    .out_late         (stream_late[3]),
    .out_ready        (stream_ready[3]),
    .out_oldest       (stream_oldest[3]),
    .out_oldest_valid (stream_oldest_valid[3]),
    .cfg_valid        (cfg_valid[3]),
    .cfg_data         (cfg_data),
    .cfg_rdata        (partition_rdata[3]),
    .wake             (partition_wake[3]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_link[2]),
    .scan_out         (scan_out)
  );

  // uplink lanes, west and east halves
  uplink_lane #(
    .LANE (1'b0)
  ) u_lane0 (
    .clk                  (lane_clk[0]),
    .rst_n                (core_reset_n),
    .rst_hits_n           (hit_reset_n),
    .scan_mode            (scan_mode),
    .sequence_number      (sequence_number),
    .sequence_number_next (sequence_number_next),
    .bx_edge_next         (bx_edge_next),
    .close_setting        (close_setting),
    .close_setting_next   (close_setting_next),
    .clear_late           (clear_late[0]),
    .clear_full           (clear_full[0]),
    .stream_data          (stream_data[1:0]),
    .stream_crossing      (stream_crossing[1:0]),
    .stream_valid         (stream_valid[1:0]),
    .stream_late          (stream_late[1:0]),
    .stream_ready         (stream_ready[1:0]),
    .stream_oldest        (stream_oldest[1:0]),
    .stream_oldest_valid  (stream_oldest_valid[1:0]),
    .uplink_data          (ul0_data),
    .uplink_valid         (ul0_valid),
    .uplink_ready         (ul0_ready),
    .late_count           (late_count[0]),
    .full_count           (full_count[0]),
    .busy                 (lane_busy[0])
  );

  uplink_lane #(
    .LANE (1'b1)
  ) u_lane1 (
    .clk                  (lane_clk[1]),
    .rst_n                (core_reset_n),
    .rst_hits_n           (hit_reset_n),
    .scan_mode            (scan_mode),
    .sequence_number      (sequence_number),
    .sequence_number_next (sequence_number_next),
    .bx_edge_next         (bx_edge_next),
    .close_setting        (close_setting),
    .close_setting_next   (close_setting_next),
    .clear_late           (clear_late[1]),
    .clear_full           (clear_full[1]),
    .stream_data          (stream_data[3:2]),
    .stream_crossing      (stream_crossing[3:2]),
    .stream_valid         (stream_valid[3:2]),
    .stream_late          (stream_late[3:2]),
    .stream_ready         (stream_ready[3:2]),
    .stream_oldest        (stream_oldest[3:2]),
    .stream_oldest_valid  (stream_oldest_valid[3:2]),
    .uplink_data          (ul1_data),
    .uplink_valid         (ul1_valid),
    .uplink_ready         (ul1_ready),
    .late_count           (late_count[1]),
    .full_count           (full_count[1]),
    .busy                 (lane_busy[1])
  );

endmodule
