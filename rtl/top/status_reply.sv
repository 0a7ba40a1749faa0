module status_reply (
  input  logic             clk_bx,
  input  logic             rst_bx_n,
  input  logic             read_request,
  input  logic             read_top,
  input  logic [1:0]       read_partition,
  input  logic [7:0]       read_address,
  input  logic [3:0]       close_setting,
  input  logic [1:0][15:0] late_count,
  input  logic [1:0][15:0] full_count,
  input  logic [3:0][15:0] partition_rdata,
  output logic [15:0]      st_data,
  output logic             st_valid
);

  localparam logic [3:0] SOURCE_ZERO = 4'd0;
  localparam logic [3:0] SOURCE_CLOSE = 4'd1;
  localparam logic [3:0] SOURCE_LATE0 = 4'd2;
  localparam logic [3:0] SOURCE_LATE1 = 4'd3;
  localparam logic [3:0] SOURCE_FULL0 = 4'd4;
  localparam logic [3:0] SOURCE_FULL1 = 4'd5;
  localparam logic [1:0] SOURCE_PARTITION = 2'b10;

  // the partition sees the address one edge after us and answers two edges later
  localparam int DELAY = 4;

  logic [DELAY-1:0]      request_q;
  logic [DELAY-1:0][3:0] source_q;
  logic [15:0]           value_q;
  logic                  value_valid_q;
  logic [15:0]           st_data_q;
  logic                  st_valid_q;

  // source decode
  logic [3:0] top_source;
  logic [3:0] source;

  always_comb begin
    case (read_address)
      8'h00: top_source = SOURCE_CLOSE;
      8'h01: top_source = SOURCE_LATE0;
      8'h02: top_source = SOURCE_LATE1;
      8'h03: top_source = SOURCE_FULL0;
      8'h04: top_source = SOURCE_FULL1;
      default: top_source = SOURCE_ZERO;
    endcase
  end

  always_comb begin
    if (!read_request) begin
      source = SOURCE_ZERO;
    end else if (read_top) begin
      source = top_source;
    end else begin
      source = {SOURCE_PARTITION, read_partition};
    end
  end

  // value select
  logic [15:0] value;

  always_comb begin
    case (source_q[DELAY-1])
      SOURCE_CLOSE: value = {12'd0, close_setting};
      SOURCE_LATE0: value = late_count[0];
      SOURCE_LATE1: value = late_count[1];
      SOURCE_FULL0: value = full_count[0];
      SOURCE_FULL1: value = full_count[1];
      {SOURCE_PARTITION, 2'd0}: value = partition_rdata[0];
      {SOURCE_PARTITION, 2'd1}: value = partition_rdata[1];
      {SOURCE_PARTITION, 2'd2}: value = partition_rdata[2];
      {SOURCE_PARTITION, 2'd3}: value = partition_rdata[3];
      default: value = 16'd0;
    endcase
  end

  always_ff @(posedge clk_bx or negedge rst_bx_n) begin
    if (!rst_bx_n) begin
      request_q <= '0;
      source_q <= '0;
      value_q <= '0;
      value_valid_q <= 1'b0;
      st_data_q <= '0;
      st_valid_q <= 1'b0;
    end else begin
      request_q <= {request_q[DELAY-2:0], read_request};
      source_q <= {source_q[DELAY-2:0], source};
      value_q <= value;
      value_valid_q <= request_q[DELAY-1];
      st_data_q <= value_q;
      st_valid_q <= value_valid_q;
    end
  end

  assign st_data = st_data_q;
  assign st_valid = st_valid_q;

endmodule
