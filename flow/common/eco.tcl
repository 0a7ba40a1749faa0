# Liberty and SPEF as sign-off reads them (flow/common/timing_corners.tcl)
source flow/common/timing_corners.tcl
set out build/$design
set reports $out/reports
set_thread_count $::env(THREADS)

read_db $out/6_route.odb
read_libraries $sram_masters $corners
if {[info exists partition_views]} {
  foreach corner $corners {
    read_liberty -corner $corner $partition_views/${partition}_$corner.lib
  }
}
source $kit_rc
set_routing_layers -signal [join $signal_layers -]
# A level may bar more cells from repair than from synthesis.
if {[info exists repair_dont_use]} {
  set_dont_use $repair_dont_use
} else {
  set_dont_use $dont_use
}
set_max_transition $max_slew [current_design]
set block [ord::get_db_block]

proc slack_summary {path mode {label ""}} {
  set summary [open $path $mode]
  puts $summary [format "${label}worst setup slack, slow: %.3f ns" [sta::worst_slack -corner slow -max]]
  puts $summary [format "${label}total negative setup slack, slow: %.3f ns" [sta::total_negative_slack -corner slow -max]]
  puts $summary [format "${label}worst hold slack, fast: %.3f ns" [sta::worst_slack -corner fast -min]]
  puts $summary [format "${label}worst hold slack, slow: %.3f ns" [sta::worst_slack -corner slow -min]]
  close $summary
}

proc slow_clock_pins {limit} {
  set found {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] > $limit} {
      dict lappend found [get_nets -of_objects $pin] $pin
    }
  }
  return $found
}

# extracted parasitics of the routed block, one SPEF a corner
# (flow/common/timing_corners.tcl)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_corner_spefs $out/6_route
read_corner_spefs $out/6_route $corners
set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc
slack_summary $reports/eco_summary.txt w "routed, "
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/eco_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# clock pin slew
# Sign-off holds clock pins to 150 ps at the typical corner, which is about
# 0.17 ns at the slow corner. The drivers of slower pins are sized up, and
# pins that a long wire still slows get a buffer of their own beside them.
# The limit keeps 20 ps in hand, because the leaves are routed again below and
# an antenna diode at a leaf's end added 35 ps at the typical corner.
set clock_slew_limit 0.15
set clock_buffer sg13g2_buf_16
global_route -start_incremental
dict for {net pins} [slow_clock_pins $clock_slew_limit] {
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
  if {[string match sg13g2_buf_* [get_property $driver ref_name]]} {
    replace_cell $driver $clock_buffer
  }
}
dict for {net pins} [slow_clock_pins $clock_slew_limit] {
  set x 0
  set y 0
  foreach pin $pins {
    set location [[[sta::sta_to_db_pin $pin] getInst] getLocation]
    set x [expr {$x + [lindex $location 0]}]
    set y [expr {$y + [lindex $location 1]}]
  }
  set count [llength $pins]
  set microns [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $clock_buffer -net $net -load_pins $pins \
    -buffer_name clock_slew_buffer -net_name clock_slew_net -location [list [expr {$x / $count / $microns}] [expr {$y / $count / $microns}]]
}

# level's own clock steps
if {[llength [info procs eco_clock_steps]]} {
  eco_clock_steps
}

# level's own data steps
if {[llength [info procs eco_data_steps]]} {
  eco_data_steps
}

# repair
# A level that sets eco_sizing_only gets no new buffers on data nets, because
# a new net has no parasitics until it is routed, and such buffers were sized
# for no wire at all.
if {[info exists eco_sizing_only] && $eco_sizing_only} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -sequence "sizeup"
} else {
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
}
repair_timing -hold -hold_margin $eco_hold_margin

# Cells that the repair left alone are locked, so that only new and resized
# cells move and the guides of the other nets stay valid.
set changed {}
set locked {}
# A removed cell counts as a change, since its nets are joined.
dict for {name master} $masters {
  if {[$block findInst $name] eq "NULL"} {
    lappend changed $name
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $name
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

puts "eco: [llength $changed] new or resized cells"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# The router cannot take up its own wiring again: it stops on the wires to
# the off-grid SRAM and port pins (DRT-1010) and counts every other wire as
# a violation. Every signal wire is therefore removed, and all nets are
# routed again on their guides. When the repair changed nothing, the routed
# wires stay as they are.
if {[llength $changed] == 0} {
  puts "eco: nothing changed, the routed wires stay"
} else {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  set_thread_count $route_threads
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
    repair_antennas [lindex $antenna_diode 0] -ratio_margin $antenna_ratio_margin
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  }
  set_thread_count $::env(THREADS)
}

global_connect
check_antennas -report_file $reports/eco_antennas.txt
if {![design_is_routed]} {
  error "unrouted nets remain"
}
report_design_area >> $reports/eco_summary.txt

write_db $out/6_eco.odb
