module table_memories (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hit_valid,
  input  logic [8:0]  offset_word,
  input  logic [8:0]  tot,
  input  logic [6:0]  code0,
  input  logic [6:0]  code1,
  input  logic        valid0,
  input  logic        valid1,
  input  logic        bank,
  input  logic        write_offset,
  input  logic        write_walk,
  input  logic        write_bin0,
  input  logic        write_bin1,
  input  logic [8:0]  command_address,
  input  logic [63:0] command_data,
  output logic [15:0] bin0_data,
  output logic [15:0] bin1_data,
  output logic [63:0] offset_data,
  output logic [15:0] walk_data
);

  // reads for the hit, writes for a command, never in one slot
  logic read_bin0;
  logic read_bin1;
  logic read_corrections;

  assign read_bin0 = hit_valid & valid0;
  assign read_bin1 = hit_valid & valid1;
  assign read_corrections = hit_valid & (valid0 | valid1);

  logic [7:0]  bin0_address;
  logic [7:0]  bin1_address;
  logic [8:0]  offset_address;
  logic [8:0]  walk_address;
  logic [15:0] bin0_dout;
  logic [15:0] bin1_dout;
  logic [63:0] offset_dout;
  logic [15:0] walk_dout;

  assign bin0_address = write_bin0 ? {~bank, command_address[6:0]} : {bank, code0};
  assign bin1_address = write_bin1 ? {~bank, command_address[6:0]} : {bank, code1};
  assign offset_address = write_offset ? command_address : offset_word;
  assign walk_address = write_walk ? command_address : tot;

  sram_1p_256x16 u_bin0 (
    .clk          (clk),
    .enable       (read_bin0 | write_bin0),
    .write_enable (write_bin0),
    .read_enable  (read_bin0),
    .address      (bin0_address),
    .write_data   (command_data[15:0]),
    .read_data    (bin0_dout)
  );

  sram_1p_256x16 u_bin1 (
    .clk          (clk),
    .enable       (read_bin1 | write_bin1),
    .write_enable (write_bin1),
    .read_enable  (read_bin1),
    .address      (bin1_address),
    .write_data   (command_data[15:0]),
    .read_data    (bin1_dout)
  );

  sram_1p_512x64 u_offset (
    .clk          (clk),
    .enable       (read_corrections | write_offset),
    .write_enable (write_offset),
    .read_enable  (read_corrections),
    .address      (offset_address),
    .write_data   (command_data),
    .read_data    (offset_dout)
  );

  sram_1p_512x16 u_walk (
    .clk          (clk),
    .enable       (read_corrections | write_walk),
    .write_enable (write_walk),
    .read_enable  (read_corrections),
    .address      (walk_address),
    .write_data   (command_data[15:0]),
    .read_data    (walk_dout)
  );

  // read data registered at the macro pins, nothing in front
  logic [15:0] bin0_q;
  logic [15:0] bin1_q;
  logic [63:0] offset_q;
  logic [15:0] walk_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin0_q <= '0;
      bin1_q <= '0;
      offset_q <= '0;
      walk_q <= '0;
    end else begin
      bin0_q <= bin0_dout;
      bin1_q <= bin1_dout;
      offset_q <= offset_dout;
      walk_q <= walk_dout;
    end
  end

  assign bin0_data = bin0_q;
  assign bin1_data = bin1_q;
  assign offset_data = offset_q;
  assign walk_data = walk_q;

endmodule
