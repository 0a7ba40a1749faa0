source flow/common/kit.tcl
source flow/common/timing_corners.tcl
source flow/ishim_hf/settings.tcl
set out build/$design
set reports $out/reports
set_thread_count $::env(THREADS)

read_db $::env(BALANCE_INPUT)
read_libraries $sram_masters $corners
foreach corner $corners {
  read_liberty -corner $corner $partition_views/${partition}_$corner.lib
}
set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc
source $kit_rc
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use
set block [ord::get_db_block]
set partitions [lsort [lmap inst [get_cells -filter "ref_name==$partition" *] {get_full_name $inst}]]
set clock_pins {}
foreach name $partitions {
  lappend clock_pins $name/clk_core $name/clk_bx
}

# arrivals on extracted parasitics
# Extraction drops the router's patches, so each step is measured in a
# session of its own on a copy of the database, and this session never
# extracts.
if {[info exists ::env(BALANCE_MEASURE)]} {
  # one SPEF a corner (flow/common/timing_corners.tcl)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  set root [file rootname $::env(BALANCE_MEASURE)]
  write_corner_spefs $root
  read_corner_spefs $root $corners
  foreach pin $clock_pins {
    puts [format "arrival %s %.4f" $pin [get_property [get_pins $pin] arrival_max_rise]]
  }
  puts [format "slack setup_slow %.3f hold_fast %.3f hold_slow %.3f" [sta::worst_slack -corner slow -max] \
    [sta::worst_slack -corner fast -min] [sta::worst_slack -corner slow -min]]
  exit
}

set work $out/balance
file mkdir $work

proc measure {step} {
  set db $::work/step$step.odb
  write_db $db
  set log [exec env BALANCE_INPUT=$db BALANCE_MEASURE=$::work/step$step.spef THREADS=$::env(THREADS) \
    openroad -no_init -exit flow/ishim_hf/balance.tcl 2>@1]
  set found {}
  foreach line [split $log \n] {
    if {[lindex $line 0] eq "arrival"} {
      dict set found [lindex $line 1] [lindex $line 2]
    } elseif {[lindex $line 0] eq "slack"} {
      puts "  worst slack (ns): [lrange $line 1 end]"
    }
  }
  if {[dict size $found] != [llength $::clock_pins]} {
    error "step $step: measured [dict size $found] of [llength $::clock_pins] clock pins"
  }
  return $found
}

# Excess over the limits, in ns: each partition's pair beyond 20 ps, and
# the spread of all core pins, and of all bx pins, beyond 100 ps. Flat timing
# bounds a pair at 30 ps, read at the first cells inside the partition after
# the finish stage's routes; in r10 this stage kept u_part0 at 28 ps and
# u_part2 at 30 ps, and flat timing read 32 and 34 ps, so the stage leaves
# 10 ps for what follows it.
set pair_limit 0.020
set spread_limit 0.100
proc excess {arrivals} {
  set total 0.0
  foreach name $::partitions {
    set gap [expr {abs([dict get $arrivals $name/clk_core] - [dict get $arrivals $name/clk_bx])}]
    set total [expr {$total + max(0.0, $gap - $::pair_limit)}]
  }
  foreach clock {clk_core clk_bx} {
    set values [lmap name $::partitions {dict get $arrivals $name/$clock}]
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    set total [expr {$total + max(0.0, $spread - $::spread_limit)}]
  }
  return $total
}

proc report_step {round arrivals note} {
  puts "round $round: $note"
  foreach name $::partitions {
    set core [dict get $arrivals $name/clk_core]
    set bx [dict get $arrivals $name/clk_bx]
    puts [format "  %s core %.3f ns, bx %.3f ns, gap %+.3f ns" $name $core $bx [expr {$core - $bx}]]
  }
  foreach clock {clk_core clk_bx} {
    set values [lmap name $::partitions {dict get $arrivals $name/$clock}]
    puts [format "  %s spread %.3f ns" $clock [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }
  puts [format "  excess over the limits %.3f ns" [excess $arrivals]]
}

proc pin_driver {pin} {
  set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
  return [[$net getFirstOutput] getInst]
}

# candidate changes
# A pad is a buffer that goes in front of the pin, beside it, just south of
# the partition. The cell that drives the pin is resized when it is a
# buffer. The partition clock pin loads its driver with about 70 fF, so a
# small pad adds far more than its nominal delay, and slows the edge: no
# change may leave the pin slower than 0.15 ns or than it was.
set pad_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set pad_offset 8.0
set pin_slew_limit 0.15

proc pin_slew {pin} {
  return [get_property [get_pins $pin] slew_max]
}

proc insert_pad {pin master} {
  set box [[sta::sta_to_db_pin [get_pins $pin]] getBBox]
  set dbu [$::block getDbUnitsPerMicron]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) - $::pad_offset}]]
  set pad [insert_buffer -buffer_cell $master -load_pins [get_pins $pin] \
    -buffer_name [string map {/ _} $pin]_balance_pad -location $location]
  return [$::block findInst [get_full_name $pad]]
}

proc apply_change {kind pin driver size} {
  if {$kind eq "resize"} {
    replace_cell $driver $size
    set inst [$::block findInst $driver]
  } else {
    set inst [insert_pad $pin $size]
  }
  estimate_parasitics -placement
  return $inst
}

# Every candidate is timed once on estimated parasitics, and its shift of
# the pin's arrival is kept. Each pin has a branch of its own, so a change
# moves only its own pin. A resize is timed with only the cell's own nets
# estimated again, which takes milliseconds. Buffer insertion and removal
# stop on any net left so (EST-0104), so the whole design is estimated
# before them.
proc estimate_nets {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      est::estimate_parasitic_net [get_nets [$net getName]]
    }
  }
}

proc shift_of {pin base inst} {
  estimate_nets $inst
  return [list [expr {[get_property [get_pins $pin] arrival_max_rise] - $base}] [pin_slew $pin]]
}

proc candidates {} {
  set found {}
  foreach pin $::clock_pins {
    estimate_parasitics -placement
    set base [get_property [get_pins $pin] arrival_max_rise]
    set slew_cap [expr {max($::pin_slew_limit, [pin_slew $pin])}]
    set pad [insert_pad $pin [lindex $::pad_sizes 0]]
    foreach size $::pad_sizes {
      replace_cell [$pad getName] $size
      lassign [shift_of $pin $base $pad] shift slew
      if {$slew <= $slew_cap} {
        lappend found [list pad $pin {} $size $shift]
      }
    }
    # remove_buffers strips every buffer when its argument matches nothing
    if {[llength [get_cells [$pad getName]]] != 1} {
      error "trial pad [$pad getName] not found"
    }
    estimate_parasitics -placement
    remove_buffers [$pad getName]
    estimate_parasitics -placement

    set driver [pin_driver $pin]
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master]} {
      continue
    }
    foreach size $::pad_sizes {
      if {$size eq $master} {
        continue
      }
      replace_cell [$driver getName] $size
      lassign [shift_of $pin $base $driver] shift slew
      replace_cell [$driver getName] $master
      estimate_nets $driver
      if {$slew <= $slew_cap} {
        lappend found [list resize $pin [$driver getName] $size $shift]
      }
    }
  }
  estimate_parasitics -placement
  return $found
}

# A round makes at most one change at each pin. They are chosen one at a
# time, each the candidate that leaves the least predicted excess with the
# ones before it in place. A partition's two pins are also tried together,
# because a spread that needs both to move can't be closed one pin at a
# time without opening the pair. The pins' nets are separate, so the
# changes of a round are routed together: each detailed_route call repeats
# pin access for the whole top (about five minutes).
proc balance_round {measured} {
  set options {}
  foreach option [candidates] {
    lappend options [list $option]
  }
  foreach core $options {
    foreach bx $options {
      set core_pin [lindex $core 0 1]
      set bx_pin [lindex $bx 0 1]
      if {[file tail $core_pin] eq "clk_core" && $bx_pin eq "[file dirname $core_pin]/clk_bx"} {
        lappend options [concat $core $bx]
      }
    }
  }
  set predicted $measured
  set plan {}
  set done {}
  while {1} {
    set best [list [excess $predicted] {}]
    foreach option $options {
      set trial $predicted
      set free 1
      foreach change $option {
        lassign $change kind pin driver size shift
        if {$pin in $done} {
          set free 0
        }
        dict set trial $pin [expr {[dict get $trial $pin] + $shift}]
      }
      if {$free && [excess $trial] < [lindex $best 0] - 0.001} {
        set best [list [excess $trial] $option $trial]
      }
    }
    if {[lindex $best 1] eq ""} {
      break
    }
    lassign $best value option predicted
    foreach change $option {
      lassign $change kind pin driver size shift
      lappend plan [list $kind $pin $driver $size]
      lappend done $pin
      puts [format "  %s %s at %s, shift %+.3f ns" $kind $size $pin $shift]
    }
    puts [format "  predicted excess %.3f ns" $value]
  }
  if {[llength $plan] == 0} {
    return 0
  }

  global_route -start_incremental
  set changed {}
  foreach change $plan {
    lappend changed [apply_change {*}$change]
  }

  # legal places with every other cell locked, then routing of their nets only
  set locked {}
  foreach inst [$::block getInsts] {
    if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental
  foreach inst $changed {
    puts "  [$inst getName] ([[$inst getMaster] getName]) at [lmap value [$inst getLocation] {expr {$value / 1000.0}}] um"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  detailed_route -output_drc $::reports/balance_drc.rpt -verbose 0
  if {![design_is_routed]} {
    error "unrouted nets remain"
  }
  puts "  antenna violations: [check_antennas]"
  return [llength $changed]
}

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set max_rounds 2
set round 0
set arrivals [measure $round]
report_step $round $arrivals "as routed"
set best_round 0
set best_excess [excess $arrivals]
while {$best_excess > 0.0 && $round < $max_rounds} {
  incr round
  set started [clock seconds]
  puts "round $round"
  if {[balance_round $arrivals] == 0} {
    puts "round $round: no change is predicted to improve"
    break
  }
  set arrivals [measure $round]
  report_step $round $arrivals [format "measured after %d s" [expr {[clock seconds] - $started}]]
  if {[excess $arrivals] >= $best_excess} {
    puts "round $round did not improve, so round $best_round is kept"
    break
  }
  set best_round $round
  set best_excess [excess $arrivals]
}

file copy -force $work/step$best_round.odb $::env(BALANCE_OUTPUT)
puts [format "kept round %d, excess over the limits %.3f ns" $best_round $best_excess]
