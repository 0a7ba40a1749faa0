source /opt/signoff/sdc.tcl

# one test clock on both clock ports
create_clock -name scan -period 40.0 [get_ports {clk_core clk_bx}]
set_clock_uncertainty -setup 1.2 [get_clocks scan]
set_clock_uncertainty -hold 0.05 [get_clocks scan]

# Every scan flop takes its scan input and every clock gate is open while shifting.
set_case_analysis 1 [get_ports scan_en]
# The top bypasses its reset synchronizers while shifting.
set_case_analysis 1 [get_ports scan_mode]
# With scan_mode at 1 the top holds both partition resets inactive.
set_case_analysis 1 [get_ports {rst_core_n rst_bx_n}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set scan_arrival [at_mean_arrival scan]

# chains
set_input_delay {*}$scan_arrival -max 3.5 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_arrival -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_arrival -max 4.5 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_arrival -min 0.0 [get_ports {scan_out[*]}]

# Functional ports keep their budgets against the test clock, so that no
# path is left untimed while shifting.
set lane_inputs [get_ports {mx0_data[*] mx0_valid mx1_data[*] mx1_valid}]
set_input_delay {*}$scan_arrival -max 10.0 $lane_inputs
set_input_delay {*}$scan_arrival -min 0.0 $lane_inputs
set_output_delay {*}$scan_arrival -max 11.0 [get_ports {mx0_ready mx1_ready}]
set_output_delay {*}$scan_arrival -min 0.0 [get_ports {mx0_ready mx1_ready}]
set south_inputs [get_ports {out_ready cfg_valid cfg_data[*] bc0 sequence_wrap}]
set_input_delay {*}$scan_arrival -max 3.5 $south_inputs
set_input_delay {*}$scan_arrival -min 0.0 $south_inputs
set south_outputs [get_ports {out_data[*] out_crossing[*] out_valid out_late out_oldest[*] out_oldest_valid cfg_rdata[*]}]
set_output_delay {*}$scan_arrival -max 4.5 $south_outputs
set_output_delay {*}$scan_arrival -min 0.0 $south_outputs
set_output_delay {*}$scan_arrival -max 6.4 [get_ports wake]
set_output_delay {*}$scan_arrival -min 0.0 [get_ports wake]
