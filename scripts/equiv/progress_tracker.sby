[options]
mode prove
depth 2

[engines]
smtbmc yices

[script]
read_slang -D STATE -D TERMS progress_tracker_old.sv progress_tracker_new.sv miter.sv --top miter
prep -top miter

[files]
progress_tracker_old.sv
progress_tracker_new.sv
miter.sv
