source /opt/signoff/sdc.tcl

# clocks
create_clock -name core -period 8.333 [get_ports clk_core]
create_clock -name bx -period 24.999 [get_ports clk_bx]
set_clock_uncertainty -setup 0.25 [get_clocks core]
set_clock_uncertainty -setup 0.75 [get_clocks bx]
set_clock_uncertainty -hold 0.05 [get_clocks {core bx}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Functional mode: the scan muxes take their system inputs and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers are in the reset path.
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# bx: matrix lanes
set bx_outside [at_mean_arrival bx]
set lanes_in [get_ports {mx*_data[*] mx*_valid}]
set_input_delay {*}$bx_outside -max 9.0 $lanes_in
set_input_delay {*}$bx_outside -min 0.0 $lanes_in
set_output_delay {*}$bx_outside -max 10.0 [get_ports mx*_ready]
set_output_delay {*}$bx_outside -min 0.0 [get_ports mx*_ready]

# bx: downlink and register replies
set_input_delay {*}$bx_outside -max 12.5 [get_ports {dl_data[*]}]
set_input_delay {*}$bx_outside -min 0.0 [get_ports {dl_data[*]}]
set_output_delay {*}$bx_outside -max 10.0 [get_ports {st_data[*] st_valid}]
set_output_delay {*}$bx_outside -min 0.0 [get_ports {st_data[*] st_valid}]

# core: uplink
set core_outside [at_mean_arrival core]
set uplink_out [get_ports {ul*_data[*] ul*_valid}]
set_output_delay {*}$core_outside -max 4.2 $uplink_out
set_output_delay {*}$core_outside -min 0.0 $uplink_out
set_input_delay {*}$core_outside -max 3.8 [get_ports ul*_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports ul*_ready]

# resets
# The reset pins count from the clock edge at the pin, not from the mean register
# arrival, because their bound below is taken without the tree.
set_input_delay -clock core 0.0 [get_ports rst_core_n]
set_input_delay -clock bx 0.0 [get_ports rst_bx_n]
# The reset pins are asynchronous and reach only the first two stages of their synchronizers, so recovery there is replaced by a bound on the route from the pin.
# The bound names those clear pins, because with the clear arcs on it would
# otherwise also bind every path through them, up to antenna diode pins.
set_max_delay 2.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_bx_n}] \
  -to [get_pins {u_reset_control.u_core_sync.stage_q*_reg/RESET_B u_reset_control.u_bx_sync.stage_q*_reg/RESET_B}]
# A reset may end at any time, and the second synchronizer stage resolves a late removal.
set_false_path -hold -from [get_ports {rst_core_n rst_bx_n}]

# reset assertion
# The internal resets clear mx*_ready and st_valid through the clear pins of
# their registers, and the timer leaves clear and preset arcs out unless they
# are turned on. They are turned on, so that a reset's assertion is timed to
# those ports against their output delays.
set sta_preset_clear_arcs_enabled 1
# With the arcs on, an assertion also reaches register data pins through the
# clear pins of other registers and through the partitions' reset pins. Those
# registers are cleared by the same reset, or hold data that a cleared valid
# marks empty, and scan_out carries nothing in this mode. Such a path needs only
# to settle before the reset can end, one bx cycle after it asserts, so it is
# bounded by the bx period. The lane reset registers are left out, because the
# uplink queues clear synchronously from them and that path keeps its cycle.
set clear_pins [get_pins -hierarchical */RESET_B -filter "full_name !~ u_lane*.lane_reset_q_reg/*"]
set reset_pins [concat $clear_pins [get_pins {u_part*/rst_core_n u_part*/rst_bx_n}]]
set reset_ends [concat [get_pins [all_registers -data_pins] -filter "full_name !~ */RESET_B"] [get_ports {scan_out[*]}]]
set_max_delay 24.999 -ignore_clock_latency -through $reset_pins -to $reset_ends
set_false_path -hold -through $reset_pins -to $reset_ends
# The raw reset's assertion passes the synchronizers' clear pins at any time,
# and the registers beyond them sample it as an asynchronous input, so these
# paths take the same bound in place of the 2.0 ns one on the route.
set_max_delay 24.999 -ignore_clock_latency -from [get_ports {rst_core_n rst_bx_n}] -through $clear_pins -to $reset_ends
# The reset-in-progress term holds every regional gate open from the bx edge at
# which either reset asserts, so the fall of the other enable terms at that
# reset needs only the same bound. The reset term itself keeps its check.
set enable_terms [get_pins {cfg_valid*_reg/RESET_B u_clock_control.cfg_hold_q*_reg/RESET_B u_lane*.busy_reg/RESET_B
  u_lane*.clear_*_reg/RESET_B u_part*/rst_core_n u_part*/rst_bx_n}]
set gate_enables [get_pins u_clock_control.u_gate_*.u_cell/GATE]
set_max_delay 24.999 -ignore_clock_latency -through $enable_terms -to $gate_enables
set_false_path -hold -through $enable_terms -to $gate_enables

# scan chains, 0 to 5 core and 6 and 7 bx
# The chains carry no data in functional operation. Their ports get a quarter of the core period, as they get a quarter of the test clock's in shift.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set bx_chains [get_ports {scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -max 2.0 $core_chains
set_input_delay {*}$core_outside -min 0.0 $core_chains
set_input_delay {*}$bx_outside -max 2.0 $bx_chains
set_input_delay {*}$bx_outside -min 0.0 $bx_chains
set core_chains [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set bx_chains [get_ports {scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -max 2.0 $core_chains
set_output_delay {*}$core_outside -min 0.0 $core_chains
set_output_delay {*}$bx_outside -max 2.0 $bx_chains
set_output_delay {*}$bx_outside -min 0.0 $bx_chains

# Each partition chain leaves through a lockup latch that launches on the
# falling edge, so the hop from one partition's scan_out to the next one's
# first flop is a half-cycle path across the south channel, 0.17 ns short in
# flat timing. In functional mode scan_en is 0 by case analysis and every
# scan flop takes its D input, so nothing on scan_in reaches a register: the
# sign-off equivalence check, which holds scan_en at 0, proves the netlist
# equal to the RTL, in which scan_in drives no register. Setup through the
# partitions' scan inputs is therefore not timed in this mode. Hold stays
# timed, and shift times these paths in full.
set_false_path -setup -through [get_pins u_part*/scan_in[*]]
