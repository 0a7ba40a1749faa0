source /opt/signoff/sdc.tcl

# clocks
create_clock -name core -period 8.333 [get_ports clk_core]
# three core periods exactly, so that every bx edge meets a core edge
create_clock -name bx -period 24.999 [get_ports clk_bx]
set_clock_uncertainty -setup 0.25 [get_clocks core]
set_clock_uncertainty -setup 0.75 [get_clocks bx]
set_clock_uncertainty -hold 0.05 [get_clocks {core bx}]
# The top feeds the two clock pins from separate ports and branches, so its
# 5% derates open 0.27 ns between them at a 2.7 ns pin arrival, and it holds
# the pins of each pair within 0.03 ns. Paths between the clocks keep that
# margin at hold.
set_clock_uncertainty -hold 0.35 -from [get_clocks bx] -to [get_clocks core]
set_clock_uncertainty -hold 0.35 -from [get_clocks core] -to [get_clocks bx]
# The same 0.30 ns stands between the clocks at setup, on top of the
# capturing clock's own uncertainty: the launching branch is derated late and
# the capturing one early (flat timing of the top in the closure run r09
# missed a core-to-bx clock gate enable by 0.044 ns without it).
set_clock_uncertainty -setup 1.05 -from [get_clocks core] -to [get_clocks bx]
set_clock_uncertainty -setup 0.55 -from [get_clocks bx] -to [get_clocks core]

# Shift is off in functional mode, so every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# The test mode that bypasses the top's reset synchronizers is off in functional mode.
set_case_analysis 0 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set core_arrival [at_mean_arrival core]
set bx_arrival [at_mean_arrival bx]

# lanes from the top's north band
set lane_inputs [get_ports {mx0_data[*] mx0_valid mx1_data[*] mx1_valid}]
set lane_outputs [get_ports {mx0_ready mx1_ready}]
set_input_delay {*}$bx_arrival -max 10.0 $lane_inputs
set_input_delay {*}$bx_arrival -min 0.0 $lane_inputs
set_output_delay {*}$bx_arrival -max 11.0 $lane_outputs
set_output_delay {*}$bx_arrival -min 0.0 $lane_outputs

# resets from the top's synchronizers
# Both count from bx, because the top retimes the core reset to bx edges too.
set_input_delay {*}$bx_arrival -max 3.5 [get_ports {rst_core_n rst_bx_n}]
set_input_delay {*}$bx_arrival -min 0.0 [get_ports {rst_core_n rst_bx_n}]

# reset assertion
# The resets clear mx0_ready and mx1_ready through the clear pins of their
# registers, and the matrix is not reset with them. The timer's clear and
# preset arcs are turned on, so that this assertion is timed to the lane
# outputs against their output delay.
set sta_preset_clear_arcs_enabled 1
# With the arcs on, an assertion also reaches register data pins through the
# clear pins of other registers. Those registers are cleared by the same reset,
# or hold data that a cleared valid marks empty. Such a path needs only to
# settle before the reset can end, one bx cycle after it asserts, so it is
# bounded by the bx period.
set clear_pins [get_pins -hierarchical */RESET_B]
set reset_ends [get_pins [all_registers -data_pins] -filter "full_name !~ */RESET_B"]
set_max_delay 24.999 -ignore_clock_latency -through $clear_pins -to $reset_ends
set_false_path -hold -through $clear_pins -to $reset_ends
# The top captures the stream and progress outputs in registers that the same
# reset clears, and it holds the partition's gate open from the bx edge at
# which either reset asserts, so the fall of these outputs and of wake at a
# reset takes the same bound.
set reset_outputs [get_ports {out_data[*] out_crossing[*] out_valid out_late out_oldest[*] out_oldest_valid wake}]
set_max_delay 24.999 -ignore_clock_latency -from [get_ports {rst_core_n rst_bx_n}] -to $reset_outputs
set_false_path -hold -from [get_ports {rst_core_n rst_bx_n}] -to $reset_outputs

# crossing counter copy, from the top's downlink and counter registers
set_input_delay {*}$bx_arrival -max 3.5 [get_ports {bc0 sequence_wrap}]
set_input_delay {*}$bx_arrival -min 0.0 [get_ports {bc0 sequence_wrap}]

# output stream and progress
set stream_outputs [get_ports {out_data[*] out_crossing[*] out_valid out_late out_oldest[*] out_oldest_valid}]
set_output_delay {*}$core_arrival -max 4.5 $stream_outputs
set_output_delay {*}$core_arrival -min 0.0 $stream_outputs
set_input_delay {*}$core_arrival -max 3.5 [get_ports out_ready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports out_ready]

# configuration
set_input_delay {*}$bx_arrival -max 3.5 [get_ports {cfg_valid cfg_data[*]}]
set_input_delay {*}$bx_arrival -min 0.0 [get_ports {cfg_valid cfg_data[*]}]
set_output_delay {*}$bx_arrival -max 4.5 [get_ports {cfg_rdata[*]}]
set_output_delay {*}$bx_arrival -min 0.0 [get_ports {cfg_rdata[*]}]

# The top captures wake at its gate bank on the trunk, 3.8 ns of clock
# latency ahead of the partition's registers, which leaves the partition
# only 1.68 ns to the pin.
set_output_delay {*}$core_arrival -max 6.4 [get_ports wake]
# The earliest budget counts from the mean arrival of bx, the clock of the
# wake copies, instead of core. Counted against core, the hold margin of
# 0.35 ns between the partition's two clocks applied to the pin, and hold
# repair put a 0.74 ns delay cell between the copies and the pin, which then
# missed setup by 0.106 ns after the tree; at the top of t05 with p05's views
# the wake paths missed by 0.156 ns. That margin covers the partition's own
# two clock pins, fed from separate branches, while the top captures wake on
# the trunk 3.8 ns ahead of the partition's registers (hold +2.277 ns at the
# fast corner in t05), so either earliest budget lies well inside the top's.
set_output_delay {*}$bx_arrival -min 0.0 -add_delay [get_ports wake]

# scan chains, 0 to 5 core and 6 and 7 bx
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set bx_scan_inputs [get_ports {scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set bx_scan_outputs [get_ports {scan_out[6] scan_out[7]}]
set_input_delay {*}$core_arrival -max 3.5 $core_scan_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_scan_inputs
set_input_delay {*}$bx_arrival -max 3.5 $bx_scan_inputs
set_input_delay {*}$bx_arrival -min 0.0 $bx_scan_inputs
# The chains leave through lockup latches that launch on the falling edge, so
# the outputs keep 1.0 ns of the cycle for the channel to the next partition.
set_output_delay {*}$core_arrival -max 1.0 $core_scan_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_scan_outputs
set_output_delay {*}$bx_arrival -max 1.0 $bx_scan_outputs
set_output_delay {*}$bx_arrival -min 0.0 $bx_scan_outputs
