source flow/common/kit.tcl
source flow/common/timing_corners.tcl

# One corner and one mode a session, so that no view mixes corners.
set corner $::env(CORNER)
set mode $::env(MODE)
# Each level is read as ROOT.v and its corner's SPEF beside it, the finished
# databases' unless TOP_ROOT or PARTITION_ROOT names another stage.
set top_root [expr {[info exists ::env(TOP_ROOT)] ? $::env(TOP_ROOT) : "build/ishim_hf/6_final"}]
set partition_root [expr {[info exists ::env(PARTITION_ROOT)] ? $::env(PARTITION_ROOT) : "build/hit_partition/6_final"}]
set partitions {u_part0 u_part1 u_part2 u_part3}
set top_macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}
set partition_macros {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
set results {}

proc result {ok text} {
  set line "[expr {$ok ? "PASS" : "FAIL"}] $::mode $::corner $text"
  puts $line
  lappend ::results $line
}

# The timer returns the worst path of each path group, and the reset bounds
# form groups of their own, so the worst is sought among them all.
proc worst_path {paths} {
  set found ""
  foreach path $paths {
    if {$found eq "" || [get_property $path slack] < [get_property $found slack]} {
      set found $path
    }
  }
  return $found
}

proc worst {paths} {
  set path [worst_path $paths]
  return [expr {$path eq "" ? "" : [get_property $path slack]}]
}

# Each level's SPEF at this corner's capacitance, as sign-off scales it
# (flow/common/timing_corners.tcl).
set top_spef [corner_spef $top_root $corner]
set partition_spef [corner_spef $partition_root $corner]
foreach path [list $top_root.v $top_spef $partition_root.v $partition_spef] {
  if {![file readable $path]} {
    puts "FAIL $mode $corner missing $path"
    exit 1
  }
}

# both levels' final netlists and parasitics
read_liberty [cell_liberty $corner]
foreach master [concat $top_macros $partition_macros] {
  read_liberty [sram_liberty $master $corner]
}
read_verilog $partition_root.v
read_verilog $top_root.v
link_design ishim_hf
read_spef $top_spef
foreach instance $partitions {
  read_spef -path $instance $partition_spef
}
set ::clock_tree_built 1
if {[info exists ::env(SDC)]} {
  read_constraints $::env(SDC)
} else {
  read_constraints constraints/ishim_hf.$mode.sdc
}

# whole design
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_failing [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
set hold_failing [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
result [expr {$setup >= 0}] [format "setup worst %.3f ns, %d endpoints failing" $setup $setup_failing]
result [expr {$hold >= 0}] [format "hold worst %.3f ns, %d endpoints failing" $hold $hold_failing]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $::env(OUT)/${mode}_${corner}_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $::env(OUT)/${mode}_${corner}_hold.txt

# paths across the partition edges, by kind
set crossings [dict create \
  "partition outputs" [get_pins -of_objects [get_cells $partitions] -filter "direction == output"] \
  "partition inputs" [get_pins -of_objects [get_cells $partitions] -filter "direction == input"]]
dict for {kind pins} $crossings {
  foreach side {max min} {
    set slack [worst [find_timing_paths -through $pins -path_delay $side]]
    set check [dict get {max setup min hold} $side]
    if {$slack eq ""} {
      result 0 "$check through $kind: no path"
    } else {
      result [expr {$slack >= 0}] [format "$check through $kind %.3f ns" $slack]
    }
  }
}

# reset assertion to the outputs
# The internal resets clear mx*_ready and st_valid through the clear pins of
# their registers, which the timer leaves out unless the constraints turn its
# clear and preset arcs on. The uplink queues clear synchronously, so
# ul*_valid has no such path and its clear is read at the data pins of the
# registers that drive it.
if {$mode eq "func"} {
  set reset_registers [get_fanin -to [get_pins {u_part*/rst_core_n u_part*/rst_bx_n}] -startpoints_only -only_cells \
    -trace_arcs timing]
  if {![sta::preset_clr_arcs_enabled]} {
    result 0 "reset assertion: the constraints leave the clear and preset arcs off"
  } elseif {![llength $reset_registers]} {
    result 0 "reset assertion: no reset register found"
  } else {
    foreach outputs {mx*_ready st_valid ul*_valid} {
      set ports [get_ports $outputs]
      set ends $ports
      set paths [find_timing_paths -from $reset_registers -to $ends -path_delay max]
      if {![llength $paths]} {
        set ends [get_fanin -to $ports -startpoints_only -only_cells -trace_arcs timing]
        set paths [find_timing_paths -from $reset_registers -to $ends -path_delay max]
      }
      if {![llength $paths]} {
        result 0 "reset to $outputs: no path"
        continue
      }
      set path [worst_path $paths]
      set slack [get_property $path slack]
      result [expr {$slack >= 0}] [format "reset to $outputs %.3f ns, %s to %s" $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      report_checks -from $reset_registers -to $ends -path_delay max -format full_clock_expanded -digits 3 \
        > $::env(OUT)/${mode}_${corner}_reset_[string range $outputs 0 1].txt
    }
  }
}

# The partitions' hold margin between their two clocks counts on the top
# holding the core and bx pins of each partition within this bound.
set pin_pair_bound 0.03
if {$mode eq "func"} {
  # a pin's arrival is read at the first cells that the partition's clock net feeds
  proc pin_arrival {pin} {
    set arrivals {}
    foreach load [get_pins -of_objects [get_nets $pin] -filter "direction == input"] {
      lappend arrivals [get_property $load arrival_max_rise]
    }
    if {[llength $arrivals] == 0} {
      error "no cell on $pin"
    }
    return [tcl::mathfunc::max {*}$arrivals]
  }
  foreach instance $partitions {
    set core [pin_arrival $instance/clk_core]
    set bx [pin_arrival $instance/clk_bx]
    set gap [expr {abs($core - $bx)}]
    result [expr {$gap <= $pin_pair_bound}] [format "clock pins $instance: core %.3f ns, bx %.3f ns, apart %.3f ns (bound %.3f ns)" \
      $core $bx $gap $pin_pair_bound]
  }
}

# The wake path of each partition is fixed at one cycle, from the lane valid copies to the regional gate's enable.
if {$mode eq "func"} {
  set wake_report $::env(OUT)/${mode}_${corner}_wake.txt
  file delete $wake_report
  foreach instance $partitions {
    foreach side {max min} {
      set paths [find_timing_paths -through [get_pins $instance/wake] -path_delay $side]
      set slack [worst $paths]
      set check [dict get {max setup min hold} $side]
      if {$slack eq ""} {
        result 0 "$check wake $instance: no path"
        continue
      }
      set start [get_full_name [get_property [worst_path $paths] startpoint]]
      set end [get_full_name [get_property [worst_path $paths] endpoint]]
      result [expr {$slack >= 0}] [format "$check wake $instance %.3f ns, %s to %s" $slack $start $end]
      report_checks -through [get_pins $instance/wake] -path_delay $side -format full_clock_expanded -digits 3 >> $wake_report
    }
  }
}

set failed [llength [lsearch -all $results FAIL*]]
puts "flat_timing $mode $corner: [expr {[llength $results] - $failed}] passed, $failed failed"
exit [expr {$failed > 0}]
