module uplink_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_enable,
  input  logic [47:0] read_data,
  output logic        read_ready,
  output logic [47:0] uplink_data,
  output logic        uplink_valid,
  input  logic        uplink_ready,
  output logic        busy
);

  logic        read_issued_q;
  logic [47:0] read_data_q;
  logic        read_valid_q;
  logic        head_valid_q;
  logic [47:0] head_data_q;
  logic        spare_valid_q;
  logic [47:0] spare_data_q;

  // read data register at the macro pins, loaded every cycle with nothing in front. a
  // word that cannot move on is held by not reading, so the macro output keeps it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= '0;
    end else begin
      read_data_q <= read_data;
    end
  end

  logic push;
  logic pop;
  logic read_valid_next;
  logic head_valid_next;
  logic spare_valid_next;

  assign push = read_valid_q & ~spare_valid_q;
  assign pop = head_valid_q & uplink_ready;

  assign read_valid_next = read_issued_q | (read_valid_q & ~push);
  assign head_valid_next = pop ? (spare_valid_q | push) : (head_valid_q | push);
  assign spare_valid_next = pop ? (spare_valid_q & push) : (spare_valid_q | (push & head_valid_q));

  // ul_ready reaches the read enable in the same cycle, because a read may only start
  // when the word in the read data register is sure to move on at the next edge
  assign read_ready = ~read_valid_next | ~spare_valid_next;

  // skid buffer at the south pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued_q <= 1'b0;
      read_valid_q <= 1'b0;
      head_valid_q <= 1'b0;
      head_data_q <= '0;
      spare_valid_q <= 1'b0;
      spare_data_q <= '0;
    end else begin
      read_issued_q <= read_enable;
      read_valid_q <= read_valid_next;
      head_valid_q <= head_valid_next;
      spare_valid_q <= spare_valid_next;

      if (pop & spare_valid_q) begin
        head_data_q <= spare_data_q;
      end else if (push & (pop | ~head_valid_q)) begin
        head_data_q <= read_data_q;
      end

      if (push & head_valid_q & (spare_valid_q | ~pop)) begin
        spare_data_q <= read_data_q;
      end
    end
  end

  assign uplink_data = head_data_q;
  assign uplink_valid = head_valid_q;
  assign busy = read_issued_q | read_valid_q | head_valid_q | spare_valid_q;

endmodule
