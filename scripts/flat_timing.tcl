source flow/common/kit.tcl
source flow/common/timing_corners.tcl

# One corner and one mode a session, so that no view mixes corners.
set corner $::env(CORNER)
set mode $::env(MODE)
set top build/ishim_hf
set partition build/hit_partition
set partitions {u_part0 u_part1 u_part2 u_part3}
set top_macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}
set partition_macros {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
set results {}

proc result {ok text} {
  set line "[expr {$ok ? "PASS" : "FAIL"}] $::mode $::corner $text"
  puts $line
  lappend ::results $line
}

proc worst {paths} {
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Each level's SPEF at this corner's capacitance, as sign-off scales it
# (flow/common/timing_corners.tcl).
set top_spef [corner_spef $top/6_final $corner]
set partition_spef [corner_spef $partition/6_final $corner]
foreach path [list $top/6_final.v $top_spef $partition/6_final.v $partition_spef] {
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
read_verilog $partition/6_final.v
read_verilog $top/6_final.v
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
      set start [get_full_name [get_property [lindex $paths 0] startpoint]]
      set end [get_full_name [get_property [lindex $paths 0] endpoint]]
      result [expr {$slack >= 0}] [format "$check wake $instance %.3f ns, %s to %s" $slack $start $end]
      report_checks -through [get_pins $instance/wake] -path_delay $side -format full_clock_expanded -digits 3 >> $wake_report
    }
  }
}

set failed [llength [lsearch -all $results FAIL*]]
puts "flat_timing $mode $corner: [expr {[llength $results] - $failed}] passed, $failed failed"
exit [expr {$failed > 0}]
