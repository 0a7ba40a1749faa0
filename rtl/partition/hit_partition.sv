module hit_partition #(
  parameter int HIT_FIFO_DEPTH = 32
) (
  input  logic        clk_core,
  input  logic        clk_bx,
  input  logic        rst_core_n,
  input  logic        rst_bx_n,
  input  logic        bc0,
  input  logic        sequence_wrap,
  input  logic [47:0] mx0_data,
  input  logic [47:0] mx1_data,
  input  logic        mx0_valid,
  input  logic        mx1_valid,
  output logic        mx0_ready,
  output logic        mx1_ready,
  output logic [47:0] out_data,
  output logic [12:0] out_crossing,
  output logic        out_valid,
  output logic        out_late,
  input  logic        out_ready,
  output logic [11:0] out_oldest,
  output logic        out_oldest_valid,
  input  logic        cfg_valid,
  input  logic [15:0] cfg_data,
  output logic [15:0] cfg_rdata,
  output logic        wake,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // a hit reaches the output register five cycles after issue, so seven
  // credits keep one hit per cycle flowing; the output register and the
  // buffer together hold every hit that has a credit
  localparam int OUTPUT_CREDITS = 7;

  // every register that holds a hit or its valid bit, the fifo pointers and
  // the command handshake are cleared by either reset
  logic rst_either_n;

  assign rst_either_n = rst_core_n & rst_bx_n;

  // lane tags to sequence numbers
  logic [11:0] crossing;
  logic [11:0] sequence_number;
  logic        restarted;
  logic [11:0] base;
  logic [11:0] restart_crossing;
  logic [11:0] previous;
  logic [12:0] restart_count;
  logic [11:0] previous2;
  logic [12:0] restart_count2;
  logic [47:0] lane0_data;
  logic [12:0] lane0_crossing;
  logic        lane0_late;
  logic [47:0] lane1_data;
  logic [12:0] lane1_crossing;
  logic        lane1_late;
  logic [11:0] head_tags [2];
  logic [1:0]  lane0_older;
  logic [1:0]  lane0_equal;
  logic [1:0]  lane1_older;
  logic [1:0]  lane1_equal;
  logic [1:0]  port_waiting;
  logic [11:0] port_sequence [2];
  logic [1:0]  port_old;

  crossing_copy u_crossing (
    .clk_bx          (clk_bx),
    .rst_bx_n        (rst_bx_n),
    .bc0             (bc0),
    .sequence_wrap   (sequence_wrap),
    .crossing        (crossing),
    .sequence_number (sequence_number),
    .restarted       (restarted),
    .base            (base),
    .restart_crossing (restart_crossing),
    .previous        (previous),
    .restart_count   (restart_count),
    .previous2       (previous2),
    .restart_count2  (restart_count2)
  );

  lane_tag_map u_tags0 (
    .clk_bx           (clk_bx),
    .rst_bx_n         (rst_bx_n),
    .lane_data        (mx0_data),
    .lane_valid       (mx0_valid),
    .lane_ready       (mx0_ready),
    .core_reset       (~rst_core_n),
    .crossing         (crossing),
    .sequence_number  (sequence_number),
    .restarted        (restarted),
    .base             (base),
    .restart_crossing (restart_crossing),
    .previous         (previous),
    .restart_count    (restart_count),
    .previous2        (previous2),
    .restart_count2   (restart_count2),
    .head_tags        (head_tags),
    .partition_data     (lane0_data),
    .partition_crossing (lane0_crossing),
    .late             (lane0_late),
    .older_than_head  (lane0_older),
    .equal_to_head    (lane0_equal),
    .waiting          (port_waiting[0]),
    .waiting_sequence (port_sequence[0]),
    .waiting_old      (port_old[0])
  );

  lane_tag_map u_tags1 (
    .clk_bx           (clk_bx),
    .rst_bx_n         (rst_bx_n),
    .lane_data        (mx1_data),
    .lane_valid       (mx1_valid),
    .lane_ready       (mx1_ready),
    .core_reset       (~rst_core_n),
    .crossing         (crossing),
    .sequence_number  (sequence_number),
    .restarted        (restarted),
    .base             (base),
    .restart_crossing (restart_crossing),
    .previous         (previous),
    .restart_count    (restart_count),
    .previous2        (previous2),
    .restart_count2   (restart_count2),
    .head_tags        (head_tags),
    .partition_data     (lane1_data),
    .partition_crossing (lane1_crossing),
    .late             (lane1_late),
    .older_than_head  (lane1_older),
    .equal_to_head    (lane1_equal),
    .waiting          (port_waiting[1]),
    .waiting_sequence (port_sequence[1]),
    .waiting_old      (port_old[1])
  );

  // settling after a long hold. the lanes take only kept words until the partition is
  // empty, and an old port word only alone into an empty partition, so the hits inside
  // stay within about 1,030 crossings and the modular compares hold
  logic [11:0] oldest_age;
  logic        held_valid;
  logic        inside_empty;
  logic        port1_older_q;
  logic        port1_older;
  logic [1:0]  port_first;
  logic [1:0]  old_first;
  logic        settle_start;
  logic        settle_end;
  logic        settle_q;
  logic [1:0]  kept_q;
  logic        settle_next;
  logic [1:0]  kept_next;
  logic [1:0]  lane_allow;
  logic [1:0]  port_open;
  logic        lane0_accept;
  logic        lane0_write;
  logic        lane0_head_valid;
  logic [47:0] lane0_head_data;
  logic [12:0] lane0_head_crossing;
  logic        lane0_head_late;
  logic        lane0_skid_valid;
  logic [11:0] lane0_skid_tag;
  logic        lane0_skid_late;
  logic        lane1_accept;
  logic        lane1_write;
  logic        lane1_head_valid;
  logic [47:0] lane1_head_data;
  logic [12:0] lane1_head_crossing;
  logic        lane1_head_late;
  logic        lane1_skid_valid;
  logic [11:0] lane1_skid_tag;
  logic        lane1_skid_late;

  lane_input u_lane0 (
    .clk_bx       (clk_bx),
    .rst_bx_n     (rst_bx_n),
    .rst_either_n (rst_either_n),
    .lane_data    (lane0_data),
    .lane_crossing (lane0_crossing),
    .lane_late    (lane0_late),
    .lane_valid   (mx0_valid),
    .lane_allow   (lane_allow[0]),
    .lane_ready   (mx0_ready),
    .accept       (lane0_accept),
    .head_write   (lane0_write),
    .head_valid   (lane0_head_valid),
    .head_data    (lane0_head_data),
    .head_crossing (lane0_head_crossing),
    .head_late    (lane0_head_late),
    .skid_valid   (lane0_skid_valid),
    .skid_tag     (lane0_skid_tag),
    .skid_late    (lane0_skid_late)
  );

  lane_input u_lane1 (
    .clk_bx       (clk_bx),
    .rst_bx_n     (rst_bx_n),
    .rst_either_n (rst_either_n),
    .lane_data    (lane1_data),
    .lane_crossing (lane1_crossing),
    .lane_late    (lane1_late),
    .lane_valid   (mx1_valid),
    .lane_allow   (lane_allow[1]),
    .lane_ready   (mx1_ready),
    .accept       (lane1_accept),
    .head_write   (lane1_write),
    .head_valid   (lane1_head_valid),
    .head_data    (lane1_head_data),
    .head_crossing (lane1_head_crossing),
    .head_late    (lane1_head_late),
    .skid_valid   (lane1_skid_valid),
    .skid_tag     (lane1_skid_tag),
    .skid_late    (lane1_skid_late)
  );

  // order of the two port words. an old word is older than a young one, and two old
  // words keep the order found before the second became old
  function automatic logic older(input logic [11:0] first, input logic [11:0] second);
    return 12'(first - second) >= 12'd2048;
  endfunction

  always_comb begin
    case (port_old)
      2'b11: port1_older = port1_older_q;
      2'b10: port1_older = 1'b1;
      2'b01: port1_older = 1'b0;
      default: port1_older = older(port_sequence[1], port_sequence[0]);
    endcase
  end

  assign port_first[1] = port_waiting[1] & (~port_waiting[0] | port1_older);
  assign port_first[0] = port_waiting[0] & ~port_first[1];
  assign old_first[1] = port_old[1] & (~port_old[0] | port1_older);
  assign old_first[0] = port_old[0] & ~old_first[1];

  always_ff @(posedge clk_bx or negedge rst_bx_n) begin
    if (!rst_bx_n) begin
      port1_older_q <= 1'b0;
    end else begin
      port1_older_q <= port1_older;
    end
  end

  assign inside_empty = ~held_valid & ~lane0_head_valid & ~lane0_skid_valid & ~lane1_head_valid & ~lane1_skid_valid;
  assign oldest_age = sequence_number - out_oldest;
  assign settle_start = ~settle_q & ((held_valid & (oldest_age[11:10] == 2'b01)) | (|port_old));
  assign settle_end = settle_q & inside_empty & (kept_q == 2'b00) & ~|port_old;
  assign settle_next = settle_start | (settle_q & ~settle_end);

  always_comb begin
    if (settle_start & |port_old) begin
      kept_next = inside_empty ? (old_first & ~{lane1_accept, lane0_accept}) : 2'b00;
    end else if (settle_start) begin
      kept_next = {mx1_valid, mx0_valid} & ~{lane1_accept, lane0_accept};
    end else if (settle_q & inside_empty & (kept_q == 2'b00)) begin
      kept_next = old_first;
    end else begin
      kept_next = kept_q & ~{lane1_accept, lane0_accept};
    end
  end

  assign lane_allow = {2{~settle_next}} | kept_next;
  assign port_open = {2{~settle_q}} | kept_q;

  always_ff @(posedge clk_bx or negedge rst_either_n) begin
    if (!rst_either_n) begin
      settle_q <= 1'b0;
      kept_q <= 2'b00;
    end else begin
      settle_q <= settle_next;
      kept_q <= kept_next;
    end
  end

  assign head_tags[0] = lane0_head_data[11:0];
  assign head_tags[1] = lane1_head_data[11:0];

  // wake copies, placed beside the wake pin. They capture the accept of
  // each lane, which the lane registers do not hold on their own, so that
  // synthesis cannot merge them away.
  (* keep *) logic [1:0] wake_copy_q;
  logic                  busy;

  always_ff @(posedge clk_bx or negedge rst_either_n) begin
    if (!rst_either_n) begin
      wake_copy_q <= '0;
    end else begin
      wake_copy_q <= {lane1_accept, lane0_accept};
    end
  end

  assign wake = wake_copy_q[0] | wake_copy_q[1] | busy;

  // hit fifo
  logic        fifo_read;
  logic        fifo_nonempty;
  logic [62:0] fifo_data;
  logic        fifo_held_valid;
  logic [11:0] fifo_held_tag;

  hit_fifo #(
    .DEPTH (HIT_FIFO_DEPTH)
  ) u_fifo (
    .clk_bx       (clk_bx),
    .clk_core     (clk_core),
    .rst_bx_n     (rst_bx_n),
    .rst_either_n (rst_either_n),
    .scan_en      (scan_en),
    .head0_valid  (lane0_head_valid),
    .head0_data   (lane0_head_data),
    .head0_crossing (lane0_head_crossing),
    .head0_late   (lane0_head_late),
    .head1_valid  (lane1_head_valid),
    .head1_data   (lane1_head_data),
    .head1_crossing (lane1_head_crossing),
    .head1_late   (lane1_head_late),
    .skid0_valid  (lane0_skid_valid),
    .skid0_tag    (lane0_skid_tag),
    .skid0_late   (lane0_skid_late),
    .skid1_valid  (lane1_skid_valid),
    .skid1_tag    (lane1_skid_tag),
    .skid1_late   (lane1_skid_late),
    .port0_valid  (mx0_valid & port_open[0]),
    .port0_older  (lane0_older),
    .port0_equal  (lane0_equal[1]),
    .port1_valid  (mx1_valid & port_open[1]),
    .port1_older  (lane1_older),
    .head0_write  (lane0_write),
    .head1_write  (lane1_write),
    .read         (fifo_read),
    .nonempty     (fifo_nonempty),
    .read_data    (fifo_data),
    .held_valid   (fifo_held_valid),
    .held_tag     (fifo_held_tag)
  );

  // configuration packets
  logic        command_toggle;
  logic        command_register;
  logic        command_memory;
  logic [1:0]  memory_select;
  logic [8:0]  command_address;
  logic [63:0] command_data;
  logic [12:0] phase;
  logic [4:0]  track;
  logic [15:0] length;
  logic        bank;
  logic [15:0] nostrobe;

  config_decoder u_config (
    .clk_bx           (clk_bx),
    .rst_bx_n         (rst_bx_n),
    .rst_either_n     (rst_either_n),
    .cfg_valid        (cfg_valid),
    .cfg_data         (cfg_data),
    .command_toggle   (command_toggle),
    .command_register (command_register),
    .command_memory   (command_memory),
    .memory_select    (memory_select),
    .command_address  (command_address),
    .command_data     (command_data),
    .phase            (phase),
    .track            (track),
    .length           (length),
    .bank             (bank),
    .nostrobe         (nostrobe),
    .cfg_rdata        (cfg_rdata)
  );

  // conversion pipeline
  logic        transfer;
  logic        result_valid;
  logic [47:0] result_data;
  logic [12:0] result_crossing;
  logic        result_late;
  logic        reciprocal_pending;
  logic [4:0]  stage_valid;
  logic [11:0] stage_tag [5];
  logic [4:0]  stage_late;

  hit_pipeline #(
    .CREDITS (OUTPUT_CREDITS)
  ) u_pipeline (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .rst_either_n       (rst_either_n),
    .fifo_nonempty      (fifo_nonempty),
    .fifo_data          (fifo_data),
    .fifo_read          (fifo_read),
    .command_toggle     (command_toggle),
    .command_register   (command_register),
    .command_memory     (command_memory),
    .memory_select      (memory_select),
    .command_address    (command_address),
    .command_data       (command_data),
    .transfer           (transfer),
    .result_valid       (result_valid),
    .result_data        (result_data),
    .result_crossing    (result_crossing),
    .result_late        (result_late),
    .reciprocal_pending (reciprocal_pending),
    .stage_valid        (stage_valid),
    .stage_tag          (stage_tag),
    .stage_late         (stage_late),
    .phase              (phase),
    .track              (track),
    .length             (length),
    .bank               (bank),
    .nostrobe           (nostrobe)
  );

  // output buffer
  logic        buffer_nonempty;
  logic        buffer_held_valid;
  logic [11:0] buffer_held_tag;

  output_buffer #(
    .DEPTH (OUTPUT_CREDITS - 1)
  ) u_output (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .rst_either_n     (rst_either_n),
    .in_valid         (result_valid),
    .in_data          (result_data),
    .in_crossing      (result_crossing),
    .in_late          (result_late),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_crossing     (out_crossing),
    .out_late         (out_late),
    .out_ready        (out_ready),
    .transfer         (transfer),
    .buffer_nonempty  (buffer_nonempty),
    .held_valid       (buffer_held_valid),
    .held_tag         (buffer_held_tag)
  );

  // progress, in stream order from the output end
  logic [7:0]  stream_valid;
  logic [11:0] stream_tag [8];
  logic [7:0]  stream_held;
  logic [4:0]  stage_held;
  logic [3:0]  lane_valid;
  logic [11:0] lane_tag [4];
  logic [3:0]  lane_late;

  assign stream_valid = {fifo_nonempty, stage_valid[0], stage_valid[1], stage_valid[2], stage_valid[3], stage_valid[4], buffer_nonempty, out_valid};
  assign stream_tag[0] = out_data[47:36];
  assign stream_tag[1] = buffer_held_tag;
  assign stream_tag[2] = stage_tag[4];
  assign stream_tag[3] = stage_tag[3];
  assign stream_tag[4] = stage_tag[2];
  assign stream_tag[5] = stage_tag[1];
  assign stream_tag[6] = stage_tag[0];
  assign stream_tag[7] = fifo_held_tag;
  assign stage_held = stage_valid & ~stage_late;
  assign stream_held = {fifo_held_valid, stage_held[0], stage_held[1], stage_held[2], stage_held[3], stage_held[4], buffer_held_valid, out_valid & ~out_late};

  // a port word of a settling partition is progress and holds wake, so that the
  // window cannot pass it before it is inside. a word first offered while the
  // partition settles is taken only after settling ends
  logic        port_valid;
  logic [11:0] port_oldest;

  assign port_valid = settle_q & |port_waiting;
  assign port_oldest = port_first[1] ? port_sequence[1] : port_sequence[0];

  assign lane_valid = {lane1_skid_valid, lane1_head_valid, lane0_skid_valid, lane0_head_valid};
  assign lane_tag[0] = lane0_head_data[11:0];
  assign lane_tag[1] = lane0_skid_tag;
  assign lane_tag[2] = lane1_head_data[11:0];
  assign lane_tag[3] = lane1_skid_tag;
  assign lane_late = {lane1_skid_late, lane1_head_late, lane0_skid_late, lane0_head_late};

  progress_monitor u_progress (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .rst_either_n       (rst_either_n),
    .stream_valid       (stream_valid),
    .stream_tag         (stream_tag),
    .stream_held        (stream_held),
    .lane_valid         (lane_valid),
    .lane_tag           (lane_tag),
    .lane_late          (lane_late),
    .port_valid         (port_valid),
    .port_tag           (port_oldest),
    .reciprocal_pending (reciprocal_pending),
    .oldest             (out_oldest),
    .oldest_valid       (out_oldest_valid),
    .held_valid         (held_valid),
    .busy               (busy)
  );

  // chains are stitched by the flow
  assign scan_out = 8'd0;

endmodule
