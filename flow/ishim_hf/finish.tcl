source flow/common/kit.tcl
source flow/common/timing_corners.tcl
source flow/ishim_hf/settings.tcl
set route_threads $post_route_threads
set out build/$design
set reports $out/reports
set_thread_count $::env(THREADS)

read_db $out/6_balance.odb
read_libraries $sram_masters $corners
foreach corner $corners {
  read_liberty -corner $corner $partition_views/${partition}_$corner.lib
}
set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc
source $kit_rc

# antennas
# A net that the balance stage routed again can break an antenna rule (one
# lane net read 270 against 200 in t04). Diodes are then added and routed as
# in the route stage.
set_routing_layers -signal [join $signal_layers -]
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  global_route -end_incremental
  repair_antennas [lindex $antenna_diode 0] -ratio_margin $antenna_ratio_margin
  set_thread_count $route_threads
  detailed_route -output_drc $reports/finish_drc.rpt -verbose 1
  set_thread_count $::env(THREADS)
}

# A violation that the two rounds leave gets a diode beside the gate pin
# itself, in up to three rounds (flow/common/pin_diodes.tcl).
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
source flow/common/pin_diodes.tcl
# An SRAM input whose ratio reads over 100 gets a diode beside its pin, since
# the macro's layout adds about 75 to what check_antennas reads for it.
macro_pin_diodes 100
pin_diode_rounds 3

# Plain fill only, because the kit's decap cells break M1.b beside routed wires.
filler_placement $fill_cells
check_placement -verbose
global_connect

# final checks
check_power_grid -net VDD
check_power_grid -net VSS
# Violations that the repairs above leave are listed, not stopped on: the
# sign-off command's antenna check judges the finished top. In the release
# run (t08) the pin diode mended its net, and the detailed route after it
# left two other nets at 203.8 (Metal3) and 222.6 (Metal2) against 200.
set remaining [check_antennas -report_file $reports/final_antennas.txt]
set summary [open $reports/final_antenna_summary.txt w]
puts $summary "nets over the antenna ratio after the finish stage's repairs: $remaining (listed in final_antennas.txt)"
close $summary
puts "finish: $remaining nets over the antenna ratio, listed in $reports/final_antennas.txt"
if {![design_is_routed]} {
  error "unrouted nets remain"
}

# Extraction drops the router's patches, so every view is written first.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells $fill_cells $out/6_final.v

# timing on extracted parasitics
# The mean leaf arrivals that the port budgets count from change with the parasitics, so the constraints are read again.
# One SPEF a corner, as sign-off scales the capacitance (flow/common/timing_corners.tcl).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_corner_spefs $out/6_final
read_corner_spefs $out/6_final $corners
read_constraints constraints/$design.func.sdc
check_constraints
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/final_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_clock_latency -scenes slow -digits 3 > $reports/final_latency.txt
report_clock_latency -scenes fast -digits 3 >> $reports/final_latency.txt
set summary [open $reports/final_summary.txt w]
puts $summary [format "worst setup slack, slow: %.3f ns" [sta::worst_slack -corner slow -max]]
puts $summary [format "total negative setup slack, slow: %.3f ns" [sta::total_negative_slack -corner slow -max]]
puts $summary [format "worst hold slack, fast: %.3f ns" [sta::worst_slack -corner fast -min]]
puts $summary [format "worst hold slack, slow: %.3f ns" [sta::worst_slack -corner slow -min]]
close $summary
report_design_area >> $reports/final_summary.txt
