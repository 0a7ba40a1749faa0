module partition_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_phase,
  input  logic        write_track,
  input  logic        write_bank,
  input  logic        write_nostrobe,
  input  logic [12:0] write_data,
  input  logic        drop,
  output logic [12:0] phase,
  output logic [3:0]  track_shift,
  output logic        track_freeze,
  output logic        bank,
  output logic [15:0] nostrobe
);

  logic [12:0] phase_q;
  logic [3:0]  track_shift_q;
  logic        track_freeze_q;
  logic        bank_q;
  logic [15:0] nostrobe_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= 13'd4096;
      track_shift_q <= 4'd6;
      track_freeze_q <= 1'b0;
      bank_q <= 1'b0;
      nostrobe_q <= '0;
    end else begin
      if (write_phase) begin
        phase_q <= write_data;
      end
      if (write_track) begin
        track_shift_q <= write_data[3:0];
        track_freeze_q <= write_data[4];
      end
      if (write_bank) begin
        bank_q <= ~bank_q;
      end
      if (write_nostrobe) begin
        nostrobe_q <= '0;
      end else if (drop & (nostrobe_q != 16'hFFFF)) begin
        nostrobe_q <= nostrobe_q + 1'b1;
      end
    end
  end

  assign phase = phase_q;
  assign track_shift = track_shift_q;
  assign track_freeze = track_freeze_q;
  assign bank = bank_q;
  assign nostrobe = nostrobe_q;

endmodule
