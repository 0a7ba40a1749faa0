source flow/common/kit.tcl
source flow/ishim_hf/settings.tcl
set out build/$design
set reports $out/reports
set_thread_count $::env(THREADS)

read_db $out/4_place.odb
read_libraries $sram_masters $corners
foreach corner $corners {
  read_liberty -corner $corner $partition_views/${partition}_$corner.lib
}
read_constraints constraints/$design.func.sdc
source $kit_rc
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use
set_max_transition $max_slew [current_design]
set block [ord::get_db_block]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc pin_location {name} {
  set port [[ord::get_db_block] findBTerm $name]
  set box [expr {$port ne "NULL" ? [$port getBBox] : [[sta::sta_to_db_pin [get_pins $name]] getBBox]}]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc inst_location {name} {
  lassign [[[ord::get_db_block] findInst $name] getLocation] x y
  return [list [microns $x] [microns $y]]
}

proc clock_sinks {net} {
  return [lmap pin [get_pins -of_objects [get_nets $net] -filter "direction==input"] {get_full_name $pin}]
}

proc driven_net {inst pin} {
  return [get_full_name [get_nets -of_objects [get_pins $inst/$pin]]]
}

proc add_buffer {net cell location name args} {
  return [get_full_name [insert_buffer -net $net -buffer_cell $cell -location $location -buffer_name $name {*}$args]]
}

# The slow corner's late arrival of the rising clock edge at the pins.
proc arrivals {pins} {
  return [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc latest {values} {
  return [tcl::mathfunc::max {*}$values]
}

# Delay cells go in front of the loads, beside the first of them, counted
# from their nominal delays. The callers time the result again and add what
# is still missing.
proc insert_pads {loads short} {
  set location [inst_location [file dirname [lindex $loads 0]]]
  set name [file dirname [lindex $loads 0]]_pad
  set count 0
  foreach {cell delay} $::pad_cells {
    set cells [expr {int(($short + $::pad_tolerance) / $delay)}]
    if {$cell eq [lindex $::pad_cells end-1] && $cells == 0 && $short >= $::pad_tolerance} {
      set cells 1
    }
    for {set index 0} {$index < $cells} {incr index} {
      add_buffer [get_full_name [get_nets -of_objects [get_pins [lindex $loads 0]]]] $cell $location $name -load_pins $loads
    }
    set short [expr {$short - $cells * $delay}]
    incr count $cells
  }
  return $count
}

# A leg's source drives its root buffer, so the pads between them set the
# arrival at every sink of the leg. Trees are padded by their latest sink.
proc pad_leg {root sinks target {measure mean}} {
  set cells 0
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set short [expr {$target - [$measure [arrivals $sinks]]}]
    if {$short < $::pad_tolerance} {
      break
    }
    incr cells [insert_pads [list $root/A] $short]
  }
  puts [format "%s: %d pad cells, %.3f ns short of %.3f ns" $root $cells $short $target]
}

# The registers of a tree in groups that can be delayed together: all the
# loads of a last buffer, or the registers that a net drives beside buffers.
# Each group is given as its load pins and its registers.
proc leaf_groups {net} {
  set found {}
  set registers {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      lappend found {*}[leaf_groups [[$inst findITerm X] getNet]]
    } else {
      lappend registers [$inst getName]/[[$pin getMTerm] getName]
    }
  }
  if {[llength $registers] && [llength $found] == 0} {
    set driver [[$net getFirstOutput] getInst]
    return [list [list [$driver getName]/A] $registers]
  }
  if {[llength $registers]} {
    lappend found $registers $registers
  }
  return $found
}

# Registers that arrive before the window get delay cells in front of them,
# one leaf net at a time. Every shortfall is taken from one timing update,
# because each insertion invalidates the timing.
proc pad_leaves {root low} {
  set groups [leaf_groups [[[[ord::get_db_block] findInst $root] findITerm X] getNet]]
  estimate_parasitics -placement
  set shortfalls {}
  foreach {loads registers} $groups {
    lappend shortfalls $loads [expr {$low - [mean [arrivals $registers]]}]
  }
  set cells 0
  foreach {loads short} $shortfalls {
    if {$short >= $::pad_tolerance} {
      incr cells [insert_pads $loads $short]
    }
  }
  puts [format "%s: %d pad cells in front of %d leaf groups" $root $cells [expr {[llength $groups] / 2}]]
}

# Cells that land in the fence of the ungated registers join its group, or
# legalization would push them out of it.
proc join_fence {} {
  set block [ord::get_db_block]
  set region [$block findRegion ungated]
  set group [$block findGroup ungated]
  set box [lindex [$region getBoundaries] 0]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $group addInst $inst
    }
  }
}

# Buffers are spread evenly over the Manhattan length from the root to the
# sink, on one row of the south channel. Each new buffer goes in right after
# the root, so they are put in from the farthest.
proc build_branch {root sink y {stages 0}} {
  lassign [inst_location $root] x0 y0
  lassign [pin_location $sink] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y - $y0) + abs($y1 - $y)}]
  if {$stages == 0} {
    set stages [expr {int(ceil($length / $::branch_segment)) - 1}]
  }
  for {set stage $stages} {$stage > 0} {incr stage -1} {
    set x [expr {$x0 + ($x1 - $x0) * $stage / ($stages + 1.0)}]
    add_buffer [driven_net $root X] $::branch_buffer [list $x $y] ${root}_stage
  }
  puts [format "%s: %d stages over %.0f um to %s" $root $stages $length $sink]
  return $stages
}

# trunk
# One buffer beside each clock pin. The core trunk reaches only the six gate clock pins and the root of the ungated leg, so that only the gate enables are captured on it.
foreach port {clk_core clk_bx} {
  lassign [pin_location $port] x y
  set trunk($port) [add_buffer $port $trunk_buffer [list $x $trunk_row_y] ${port}_trunk]
}
set gates [lsort [lmap gate [get_cells -hierarchical $regional_gate_pattern -filter "ref_name==$regional_gate_master"] {get_full_name $gate}]]
if {[llength $gates] != 6} {
  error "found [llength $gates] regional gates, expected 6"
}
lassign [inst_location [lindex $gates end]] gate_east gate_y
lassign [inst_location [lindex $gates 0]] gate_west
set row_height [microns [[[lindex [$block getRows] 0] getBBox] dy]]

# ungated legs
set net [driven_net $trunk(clk_core) X]
set core_free [lsearch -all -inline -not -glob [clock_sinks $net] *u_gate_*]
set free(core) [add_buffer $net $branch_buffer [list [expr {$gate_east + $leg_spacing}] $gate_y] core_free_tap \
  -load_pins $core_free]
set net [driven_net $trunk(clk_bx) X]
set bx_free [lsearch -all -inline -not -glob [clock_sinks $net] u_part*]
set free(bx) [add_buffer $net $branch_buffer [list [expr {$gate_west - $leg_spacing}] $gate_y] bx_free_tap \
  -load_pins $bx_free]

# partition branches
# Each bx branch starts one row above its partition's gate and takes the same number of stages as the core branch beside it.
set branch_pins {}
foreach index {0 1 2 3} gate [lrange $gates 0 3] {
  lassign [inst_location $gate] x y
  set root [add_buffer [driven_net $gate GCLK] $branch_buffer [list $x $y] core_branch_$index]
  set stages [build_branch $root u_part$index/clk_core $branch_y(core)]
  lappend branch_pins $root u_part$index/clk_core
  set root [add_buffer [driven_net $trunk(clk_bx) X] $branch_buffer [list $x [expr {$y + $row_height}]] bx_branch_$index \
    -load_pins u_part$index/clk_bx]
  build_branch $root u_part$index/clk_bx $branch_y(bx) $stages
  lappend branch_pins $root u_part$index/clk_bx
}

# register trees
# Only the tap nets get trees, so that the trunk and branches stay as built. The builder moves the buffer that drives a tap to the middle of its registers, so each leg gets a root buffer beside its source only once the trees exist.
set taps [list [driven_net $free(core) X] [driven_net $free(bx) X]]
foreach gate [lrange $gates 4 5] {
  lappend taps [driven_net $gate GCLK]
}
foreach tap $taps {
  set tap_sinks($tap) [clock_sinks $tap]
}
clock_tree_synthesis -clk_nets $taps -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers -root_buf $cts_root_buffer -dont_use_dummy_load
set_propagated_clock [all_clocks]
set roots {}
foreach source [list $trunk(clk_core) $trunk(clk_bx)] tap [list $free(core) $free(bx)] name {core_free_root bx_free_root} {
  set root [add_buffer [driven_net $source X] $branch_buffer [inst_location $source] $name -load_pins $tap/A]
  lappend roots $root
  set sinks($root) $tap_sinks([lindex $taps [expr {[llength $roots] - 1}]])
}
foreach lane {0 1} gate [lrange $gates 4 5] tap [lrange $taps 2 3] {
  set root [add_buffer [driven_net $gate GCLK] $branch_buffer [inst_location $gate] lane${lane}_root]
  lappend roots $root
  set sinks($root) $tap_sinks($tap)
}
repair_clock_nets -max_wire_length $clock_wire_limit
join_fence
detailed_placement

# leg latencies
# Every partition pin is padded to the latest of them. The top's registers are padded into a window after that arrival that lies within the partition's own leaves. Legalization moves the pads, so both are done twice.
foreach round {1 2} {
  estimate_parasitics -placement
  set pin_target 0.0
  foreach {root pin} $branch_pins {
    set pin_target [expr {max($pin_target, [mean [arrivals [list $pin]]])}]
  }
  foreach {root pin} $branch_pins {
    pad_leg $root [list $pin] $pin_target
  }
  lassign $leaf_window low high
  foreach root $roots {
    pad_leg $root $sinks($root) [expr {$pin_target + $high}] latest
    pad_leaves $root [expr {$pin_target + $low}]
  }
  join_fence
  detailed_placement
}

proc slack_summary {path mode {label ""}} {
  set summary [open $path $mode]
  puts $summary [format "${label}worst setup slack, slow: %.3f ns" [sta::worst_slack -corner slow -max]]
  puts $summary [format "${label}total negative setup slack, slow: %.3f ns" [sta::total_negative_slack -corner slow -max]]
  puts $summary [format "${label}worst hold slack, fast: %.3f ns" [sta::worst_slack -corner fast -min]]
  puts $summary [format "${label}worst hold slack, slow: %.3f ns" [sta::worst_slack -corner slow -min]]
  close $summary
}

# Port budgets count from the mean leaf arrival, so the constraints are read
# again once the tree exists.
set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc
estimate_parasitics -placement
slack_summary $reports/cts_summary.txt w "before repair, "

# timing repair at both corners
# The test controls are freed while the nets are repaired, because repair_design skips a net under case analysis.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
# Routing took 0.6 ns from the lanes' paths in t03, so the tree stage keeps
# margin for it.
repair_timing -setup -setup_margin 0.4 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
join_fence
detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
check_constraints
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/cts_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_clock_latency -scenes slow -digits 3 > $reports/cts_latency.txt
slack_summary $reports/cts_summary.txt a
report_design_area >> $reports/cts_summary.txt

write_db $out/5_cts.odb
