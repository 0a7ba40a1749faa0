[options]
mode prove
depth 2
multiclock on

[engines]
smtbmc yices

[script]
read_verilog scan_shift_cells.v
read_slang -D STATE -D MASKS clock_gate.sv hit_fifo_old.sv hit_fifo_new.sv miter.sv --top miter
prep -top miter

[files]
scan_shift_cells.v
clock_gate.sv
hit_fifo_old.sv
hit_fifo_new.sv
miter.sv
