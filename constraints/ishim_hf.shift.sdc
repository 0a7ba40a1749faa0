source /opt/signoff/sdc.tcl

# test clock on both clock ports
create_clock -name scan -period 40.0 [get_ports {clk_core clk_bx}]
set_clock_uncertainty -setup 1.2 [get_clocks scan]
set_clock_uncertainty -hold 0.05 [get_clocks scan]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift mode: every scan flop takes its scan input and every clock gate is forced open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: scan_mode bypasses the reset synchronizers, so no flop is reset while the chains shift.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: the tester holds both reset pins inactive, because they still clear the first synchronizer stages.
set_case_analysis 1 [get_ports {rst_core_n rst_bx_n}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# chains
set scan_outside [at_mean_arrival scan]
set_input_delay {*}$scan_outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.0 [get_ports {scan_out[*]}]

# functional ports
# The functional ports keep their budgets against the test clock, so that no path is left untimed while the chains shift.
set lanes_in [get_ports {mx*_data[*] mx*_valid}]
set_input_delay {*}$scan_outside -max 9.0 $lanes_in
set_input_delay {*}$scan_outside -min 0.0 $lanes_in
set_output_delay {*}$scan_outside -max 10.0 [get_ports mx*_ready]
set_output_delay {*}$scan_outside -min 0.0 [get_ports mx*_ready]
set_input_delay {*}$scan_outside -max 12.5 [get_ports {dl_data[*]}]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {dl_data[*]}]
set_output_delay {*}$scan_outside -max 10.0 [get_ports {st_data[*] st_valid}]
set_output_delay {*}$scan_outside -min 0.0 [get_ports {st_data[*] st_valid}]
set uplink_out [get_ports {ul*_data[*] ul*_valid}]
set_output_delay {*}$scan_outside -max 4.2 $uplink_out
set_output_delay {*}$scan_outside -min 0.0 $uplink_out
set_input_delay {*}$scan_outside -max 3.8 [get_ports ul*_ready]
set_input_delay {*}$scan_outside -min 0.0 [get_ports ul*_ready]
