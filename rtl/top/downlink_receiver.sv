module downlink_receiver (
  input  logic        clk_bx,
  input  logic        rst_bx_n,
  input  logic        rst_bx_next_n,
  input  logic        core_running,
  input  logic [15:0] dl_data,
  output logic [15:0] cfg_data,
  output logic [3:0]  cfg_valid,
  output logic        bc0,
  output logic [3:0]  close_setting,
  output logic [3:0]  close_setting_next,
  output logic [1:0]  clear_late,
  output logic [1:0]  clear_full,
  output logic        read_request,
  output logic        read_top,
  output logic [1:0]  read_partition,
  output logic [7:0]  read_address
);

  localparam logic [15:0] SYNC_WORD = 16'hA55A;

  localparam logic [3:0] OPCODE_REG_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_REG_READ = 4'd2;
  localparam logic [3:0] OPCODE_MEM_WRITE = 4'd3;
  localparam logic [3:0] OPCODE_BC0 = 4'd4;

  localparam logic [3:0] TARGET_TOP = 4'd8;
  localparam logic [3:0] TARGET_ALL = 4'd15;

  typedef enum logic [1:0] {
    WAIT_SYNC,
    WAIT_HEADER,
    PAYLOAD
  } state_t;

  state_t      state_q;
  logic [15:0] word_q;
  logic [2:0]  remaining_q;
  logic [3:0]  forward_q;
  logic        to_top_q;
  logic [1:0]  partition_q;
  logic        register_write_q;
  logic        register_read_q;
  logic [7:0]  address_q;
  logic [15:0] cfg_data_q;
  logic [3:0]  cfg_valid_q;
  logic        bc0_q;
  logic [3:0]  close_q;
  logic [1:0]  clear_late_q;
  logic [1:0]  clear_full_q;

  // header decode
  logic [3:0] opcode;
  logic [3:0] target;
  logic       to_partition;
  logic       to_top;
  logic       to_all;
  logic       accepted;
  logic [2:0] length;
  logic [3:0] forward;

  assign opcode = word_q[15:12];
  assign target = word_q[11:8];
  assign to_partition = target[3:2] == 2'b00;
  assign to_top = target == TARGET_TOP;
  assign to_all = target == TARGET_ALL;

  always_comb begin
    case (opcode)
      OPCODE_REG_WRITE: begin
        accepted = to_partition | to_top | to_all;
        length = 3'd2;
      end
      OPCODE_REG_READ: begin
        accepted = to_partition | to_top;
        length = 3'd1;
      end
      OPCODE_MEM_WRITE: begin
        accepted = to_partition | to_all;
        length = 3'd5;
      end
      default: begin
        accepted = 1'b0;
        length = 3'd0;
      end
    endcase
  end

  always_comb begin
    forward = 4'd0;
    if (to_all) begin
      forward = 4'b1111;
    end else if (to_partition) begin
      forward[target[1:0]] = 1'b1;
    end
  end

  // top register access
  logic last_word;
  logic top_write;

  assign last_word = (state_q == PAYLOAD) & (remaining_q == 3'd1);
  assign top_write = last_word & to_top_q & register_write_q;

  // input register
  always_ff @(posedge clk_bx or negedge rst_bx_n) begin
    if (!rst_bx_n) begin
      word_q <= '0;
      cfg_data_q <= '0;
    end else begin
      word_q <= dl_data;
      cfg_data_q <= word_q;
    end
  end

  // packet state, cleared while the core reset is asserted
  always_ff @(posedge clk_bx or negedge rst_bx_n) begin
    if (!rst_bx_n) begin
      state_q <= WAIT_SYNC;
      remaining_q <= '0;
      forward_q <= '0;
      to_top_q <= 1'b0;
      partition_q <= '0;
      register_write_q <= 1'b0;
      register_read_q <= 1'b0;
      address_q <= '0;
      cfg_valid_q <= '0;
      bc0_q <= 1'b0;
    end else if (!core_running) begin
      state_q <= WAIT_SYNC;
      cfg_valid_q <= '0;
      bc0_q <= 1'b0;
    end else begin
      cfg_valid_q <= '0;
      bc0_q <= 1'b0;
      case (state_q)
        WAIT_SYNC: begin
          if (word_q == SYNC_WORD) begin
            state_q <= WAIT_HEADER;
          end
        end
        WAIT_HEADER: begin
          if (opcode == OPCODE_BC0) begin
            bc0_q <= 1'b1;
            state_q <= WAIT_SYNC;
          end else if (accepted) begin
            state_q <= PAYLOAD;
            cfg_valid_q <= forward;
          end else begin
            state_q <= WAIT_SYNC;
          end
          remaining_q <= length;
          forward_q <= forward;
          to_top_q <= to_top;
          partition_q <= target[1:0];
          register_write_q <= opcode == OPCODE_REG_WRITE;
          register_read_q <= opcode == OPCODE_REG_READ;
        end
        default: begin
          cfg_valid_q <= forward_q;
          remaining_q <= remaining_q - 3'd1;
          if (remaining_q == 3'd1) begin
            state_q <= WAIT_SYNC;
          end
          if (register_write_q & (remaining_q == 3'd2)) begin
            address_q <= word_q[7:0];
          end
        end
      endcase
    end
  end

  // top registers
  always_ff @(posedge clk_bx or negedge rst_bx_n) begin
    if (!rst_bx_n) begin
      close_q <= 4'd2;
      clear_late_q <= '0;
      clear_full_q <= '0;
    end else begin
      clear_late_q <= '0;
      clear_full_q <= '0;

      if (core_running & top_write) begin
        case (address_q)
          8'h00: close_q <= word_q[3:0];
          8'h01: clear_late_q[0] <= 1'b1;
          8'h02: clear_late_q[1] <= 1'b1;
          8'h03: clear_full_q[0] <= 1'b1;
          8'h04: clear_full_q[1] <= 1'b1;
          default: ;
        endcase
      end
    end
  end

  // value after the next bx edge, for the copies in the lanes
  logic close_write;

  assign close_write = core_running & top_write & (address_q == 8'h00);
  assign close_setting_next = (~rst_bx_n | ~rst_bx_next_n) ? 4'd2 : close_write ? word_q[3:0] : close_q;

  assign cfg_data = cfg_data_q;
  assign cfg_valid = cfg_valid_q;
  assign bc0 = bc0_q;
  assign close_setting = close_q;
  assign clear_late = clear_late_q;
  assign clear_full = clear_full_q;

  // read address word, taken by the reply pipeline at the next edge
  assign read_request = core_running & last_word & register_read_q;
  assign read_top = to_top_q;
  assign read_partition = partition_q;
  assign read_address = word_q[7:0];

endmodule
