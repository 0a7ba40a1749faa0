module config_decoder (
  input  logic        clk_bx,
  input  logic        rst_bx_n,
  input  logic        rst_either_n,
  input  logic        cfg_valid,
  input  logic [15:0] cfg_data,
  output logic        command_toggle,
  output logic        command_register,
  output logic        command_memory,
  output logic [1:0]  memory_select,
  output logic [8:0]  command_address,
  output logic [63:0] command_data,
  input  logic [12:0] phase,
  input  logic [4:0]  track,
  input  logic [15:0] length,
  input  logic        bank,
  input  logic [15:0] nostrobe,
  output logic [15:0] cfg_rdata
);

  localparam logic [3:0] OPCODE_REG_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_REG_READ = 4'd2;
  localparam logic [3:0] OPCODE_MEM_WRITE = 4'd3;

  logic [2:0]  word_index_q;
  logic        register_write_q;
  logic        register_read_q;
  logic        memory_write_q;
  logic [1:0]  memory_select_q;
  logic [8:0]  address_q;
  logic [63:0] data_q;
  logic        toggle_q;
  logic        read_request_q;
  logic [15:0] read_data_q;

  logic header;
  logic last_write_word;
  logic read_address_word;

  assign header = cfg_valid & (word_index_q == 3'd0);
  assign last_write_word = cfg_valid & ((register_write_q & (word_index_q == 3'd2)) | (memory_write_q & (word_index_q == 3'd5)));
  assign read_address_word = cfg_valid & register_read_q & (word_index_q == 3'd1);

  // packet fields
  always_ff @(posedge clk_bx or negedge rst_bx_n) begin
    if (!rst_bx_n) begin
      word_index_q <= '0;
      register_write_q <= 1'b0;
      register_read_q <= 1'b0;
      memory_write_q <= 1'b0;
      memory_select_q <= '0;
      address_q <= '0;
      data_q <= '0;
    end else begin
      if (!cfg_valid) begin
        word_index_q <= '0;
      end else if (word_index_q != 3'd7) begin
        word_index_q <= word_index_q + 1'b1;
      end
      if (header) begin
        register_write_q <= cfg_data[15:12] == OPCODE_REG_WRITE;
        register_read_q <= cfg_data[15:12] == OPCODE_REG_READ;
        memory_write_q <= (cfg_data[15:12] == OPCODE_MEM_WRITE) & (cfg_data[7:6] == 2'd0);
        memory_select_q <= cfg_data[5:4];
      end
      if (cfg_valid & (word_index_q == 3'd1)) begin
        address_q <= cfg_data[8:0];
      end
      for (int word = 0; word < 4; word++) begin
        if (cfg_valid & (word_index_q == 3'(word + 2))) begin
          data_q[16*word +: 16] <= cfg_data;
        end
      end
    end
  end

  // command handshake, cleared by either reset like the fifo pointers
  always_ff @(posedge clk_bx or negedge rst_either_n) begin
    if (!rst_either_n) begin
      toggle_q <= 1'b0;
    end else if (last_write_word) begin
      toggle_q <= ~toggle_q;
    end
  end

  // register read reply
  logic [7:0]  register_address;
  logic [15:0] read_value;

  assign register_address = address_q[7:0];

  always_comb begin
    case (register_address)
      8'h00: read_value = {3'd0, phase};
      8'h01: read_value = {11'd0, track};
      8'h02: read_value = length;
      8'h03: read_value = {15'd0, bank};
      8'h04: read_value = nostrobe;
      default: read_value = 16'd0;
    endcase
  end

  always_ff @(posedge clk_bx or negedge rst_bx_n) begin
    if (!rst_bx_n) begin
      read_request_q <= 1'b0;
      read_data_q <= '0;
    end else begin
      read_request_q <= read_address_word;
      if (read_request_q) begin
        read_data_q <= read_value;
      end
    end
  end

  assign command_toggle = toggle_q;
  assign command_register = register_write_q;
  assign command_memory = memory_write_q;
  assign memory_select = memory_select_q;
  assign command_address = address_q;
  assign command_data = data_q;
  assign cfg_rdata = read_data_q;

endmodule
