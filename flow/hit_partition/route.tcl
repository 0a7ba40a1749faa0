source flow/common/kit.tcl
source flow/hit_partition/settings.tcl
set out build/$design
set reports $out/reports
set_thread_count $::env(THREADS)

read_db $out/5_cts.odb
read_libraries $sram_masters $corners
set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc
source $kit_rc
set_routing_layers -signal [join $signal_layers -]
set_dont_use $repair_dont_use
set_max_transition $max_slew [current_design]

proc slack_summary {path mode {label ""}} {
  set summary [open $path $mode]
  puts $summary [format "${label}worst setup slack, slow: %.3f ns" [sta::worst_slack -corner slow -max]]
  puts $summary [format "${label}total negative setup slack, slow: %.3f ns" [sta::total_negative_slack -corner slow -max]]
  puts $summary [format "${label}worst hold slack, fast: %.3f ns" [sta::worst_slack -corner fast -min]]
  puts $summary [format "${label}worst hold slack, slow: %.3f ns" [sta::worst_slack -corner slow -min]]
  close $summary
}

# The tree's non-default rules stopped the maze router on a FIFO entry's clock
# net during antenna repair (GRT-0183, heap underflow), so clock nets are
# routed with the default rule.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "non-default rules taken off $ruled nets"

# global route, which stops the stage on overflow
# The clock tree adds its wires to the north band, where the FIFO entries,
# their read multiplexer and the bx tree meet. With 0.6 and 0.45 on Metal2
# and Metal3 the first route of p04 needed 28 extra iterations, and after
# hold repair 34 gcells of the band stayed over capacity, while the
# incremental router searched there without an end; with the chains ordered
# by entry (p05, not kept) 369 edges overflowed on every layer. Routing
# therefore leaves 60% of Metal2 and 70% of Metal3 to the router, against
# 40% and 55% before. With the carried crossing numbers the partition is
# fuller, and in r35 these settings, with 0.15 on Metal4 and Metal5, left 233
# gcells over capacity in the band's east half after 50 extra iterations;
# with 0.3, 0.2, 0.05 and 0.05 the first route converged in 19.
set layer_adjustments {Metal2 0.3 Metal3 0.2 Metal4 0.05 Metal5 0.05}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
slack_summary $reports/route_summary.txt w "global route, "

# repair on global route parasitics
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $route_hold_margin
# In p04 the hold buffers on the scan inputs of the FIFO entries sat in the
# band, where the incremental router searched for 30 minutes without an end,
# and a whole global route left 34 gcells over capacity there. The route
# after repair is therefore a whole one, taken with any overflow, which the
# summary counts; the detailed router and the sign-off DRC judge the band.
detailed_placement
# The router writes no report when nothing overflows, so an old one goes first.
file delete -force $reports/route_congestion_repair.rpt
global_route -allow_congestion -congestion_report_file $reports/route_congestion_repair.rpt
set overflow 0
if {[file exists $reports/route_congestion_repair.rpt]} {
  set overflow [llength [regexp -all -inline {violation type} [read [open $reports/route_congestion_repair.rpt]]]]
}
set summary [open $reports/route_summary.txt a]
puts $summary "global route after repair, gcells over capacity: $overflow"
close $summary

# setup again where the hold buffers moved their neighbours
estimate_parasitics -global_routing
slack_summary $reports/route_summary.txt a "after hold repair, "
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
detailed_placement
file delete -force $reports/route_congestion_repair.rpt
global_route -allow_congestion -congestion_report_file $reports/route_congestion_repair.rpt
set overflow 0
if {[file exists $reports/route_congestion_repair.rpt]} {
  set overflow [llength [regexp -all -inline {violation type} [read [open $reports/route_congestion_repair.rpt]]]]
}
set summary [open $reports/route_summary.txt a]
puts $summary "global route after the second setup repair, gcells over capacity: $overflow"
close $summary

# antennas
repair_antennas [lindex $antenna_diode 0] -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement -verbose
estimate_parasitics -global_routing
slack_summary $reports/route_summary.txt a "after repair, "
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/route_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/route_hold.txt

# detailed route
set_thread_count $route_threads
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# Diodes that the router's wires still need are added and routed once more.
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  repair_antennas [lindex $antenna_diode 0] -ratio_margin $antenna_ratio_margin
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
}
set_thread_count $::env(THREADS)

global_connect
check_antennas -report_file $reports/route_antennas.txt
if {![design_is_routed]} {
  error "unrouted nets remain"
}
report_design_area >> $reports/route_summary.txt

write_db $out/6_route.odb
