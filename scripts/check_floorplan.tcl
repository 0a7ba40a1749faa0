# Items that the design is known to miss, with the reason (item name, reason),
# may be set by a settings file (scripts/check_floorplan_misses.tcl). Such an
# item still reports FAIL, with its reason, and is counted apart; a listed item
# that passes, or that does not run, fails the check.
set listed_misses {}
foreach file $::env(SETTINGS) {
  source $file
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set listed_failed {}

proc report {item ok text} {
  if {[dict exists $::listed_misses $item]} {
    if {$ok} {
      puts "FAIL $item: $text; passes but is listed as a miss, so the list is out of date"
      incr ::failures
    } else {
      puts "FAIL $item: $text (listed miss: [dict get $::listed_misses $item])"
      lappend ::listed_failed $item
    }
    return
  }
  puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $text"
  if {!$ok} {
    incr ::failures
  }
}

# Each item runs on its own, so that one that cannot be read fails alone.
proc item {name body} {
  # An item that cannot be read fails, listed as a miss or not.
  if {[catch {uplevel 1 $body} message]} {
    puts "FAIL $name: cannot check: $message"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc box_text {box} {
  return [format "(%.2f %.2f) (%.2f %.2f)" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlap {a b {margin 0}} {
  return [expr {[$a xMax] + $margin > [$b xMin] && [$a xMin] - $margin < [$b xMax] &&
                [$a yMax] + $margin > [$b yMin] && [$a yMin] - $margin < [$b yMax]}]
}

proc macros {} {
  return [lmap inst [$::block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
}

proc limit {key} {
  set file [open signoff/$::design.limits.toml]
  set text [read $file]
  close $file
  if {![regexp -line "^$key *= *\"(\[^\"\]+)\"" $text -> value]} {
    error "no $key in signoff/$::design.limits.toml"
  }
  return $value
}

proc layer_number {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name"
  }
  return [$layer getRoutingLevel]
}

item utilization {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_FEEDTHRU CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL BLOCK}} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set core [$block getCoreArea]
  set value [expr {$area / ([$core dx] * double([$core dy]))}]
  lassign $utilization_band low high
  report utilization [expr {$value >= $low && $value <= $high}] \
    [format "%.1f%% of the core with macros, target %.0f%%, band %.0f to %.0f%%" \
       [expr {100 * $value}] [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
}

item macros {
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set placed [macros]
  if {[llength $placed] != [llength $sram_masters] + 1} {
    error "[llength $placed] macros, expected four SRAMs"
  }
  foreach inst $placed {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    set clear 1
    foreach other $placed {
      if {$other ne $inst && [overlap $box [$other getBBox]]} {
        set clear 0
      }
    }
    report "macro [$inst getName]" [expr {$inside && $on_grid && $fixed && $clear}] \
      "[box_text $box], inside core $inside, on grid $on_grid, fixed $fixed, no overlap $clear"
  }
}

item halos {
  set halo [expr {round($macro_halo * $dbu)}]
  foreach inst [macros] {
    set box [$inst getBBox]
    set inside {}
    foreach cell [$block getInsts] {
      if {![[$cell getMaster] isBlock] && [$cell isPlaced] && [overlap [$cell getBBox] $box $halo]} {
        lappend inside [$cell getName]
      }
    }
    report "halo [$inst getName]" [expr {[llength $inside] == 0}] \
      "[format %.0f $macro_halo] um keep-out, [llength $inside] cells inside [lrange $inside 0 2]"
  }
}

item orientation {
  foreach inst [macros] {
    set master [[$inst getMaster] getName]
    set want [expr {$master eq $bin_table_master ? "south" : "north"}]
    set box [$inst getBBox]
    set sum 0.0
    set count 0
    foreach pin [$inst getITerms] {
      if {[$pin getSigType] eq "SIGNAL"} {
        set pin_box [$pin getBBox]
        set sum [expr {$sum + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
        incr count
      }
    }
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set side [expr {$sum / $count < $middle ? "south" : "north"}]
    report "orientation [$inst getName]" [expr {$side eq $want}] \
      "[$inst getOrient], pins face $side, expected $want"
  }
}

item pins {
  set die [$block getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set lane_pins {}
  foreach lane {0 1} {
    for {set bit 0} {$bit < 48} {incr bit} {
      lappend lane_pins "mx${lane}_data\[$bit\]"
    }
    lappend lane_pins mx${lane}_valid mx${lane}_ready
  }
  set previous -1
  set misplaced {}
  foreach name $lane_pins {
    set box [[$block findBTerm $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set half [expr {[string match mx0* $name] ? $x < $middle : $x > $middle}]
    if {[$box yMax] != [$die yMax] || $x <= $previous || !$half} {
      lappend misplaced $name
    }
    set previous $x
  }
  report "lane pins" [expr {[llength $misplaced] == 0}] \
    "[llength $lane_pins] on the north edge in column order, mx0 west and mx1 east, misplaced: [lrange $misplaced 0 3]"
  set others 0
  set misplaced {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] ni {SIGNAL CLOCK} || [$term getName] in $lane_pins} {
      continue
    }
    incr others
    set box [$term getBBox]
    if {[$box yMin] != [$die yMin] || [$box xMin] <= $middle} {
      lappend misplaced [$term getName]
    }
  }
  report "south pins" [expr {[llength $misplaced] == 0}] \
    "$others on the south edge east of the middle, misplaced: [lrange $misplaced 0 3]"
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "[$inst getName] has no clock"
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# scan pins fed from a net, through buffers, delay cells and lockup latches
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
      set name [[$pin getMTerm] getName]
      set inst [$pin getInst]
      if {$name eq "SCD"} {
        lappend found $inst
      } elseif {$name eq "A" && [$inst findITerm X] ne "NULL" && [llength [$inst getITerms]] <= 4} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {$name eq "D" && [string match sg13g2_dllrq* [[$inst getMaster] getName]]} {
        lappend ::scan_lockups [$inst getName]
        lappend nets [[$inst findITerm Q] getNet]
      }
    }
    foreach term [$net getBTerms] {
      if {[string match scan_out* [$term getName]]} {
        lappend found [$term getName]
      }
    }
  }
  return $found
}

item scan {
  set flops 0
  set plain {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && [$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
      incr flops
      if {![string match sg13g2_sdf* [$master getName]]} {
        lappend plain [$inst getName]
      }
    }
  }
  report "scan flops" [expr {[llength $plain] == 0 && $flops > 0}] \
    "$flops flops, [llength $plain] without scan [lrange $plain 0 2]"

  set chained 0
  dict for {clock numbers} $scan_chains {
    foreach number $numbers {
      set net [[$block findBTerm "scan_in\[$number\]"] getNet]
      set length 0
      set clocks {}
      set end ""
      set ::scan_lockups {}
      while {$end eq ""} {
        set loads [scan_loads $net]
        set next [lindex $loads 0]
        if {[llength $loads] != 1} {
          set end "a fork or an open end after $length flops ([llength $loads] loads)"
        } elseif {[string match scan_out* $next]} {
          set end $next
        } else {
          incr length
          set clocks [lsort -unique [concat $clocks [clock_root $next]]]
          set net [[$next findITerm Q] getNet]
        }
      }
      incr chained $length
      # The chain leaves for another partition's tree, so it ends on exactly one lockup latch.
      report "scan chain $number" [expr {$end eq "scan_out\[$number\]" && $clocks eq $clock && [llength $::scan_lockups] == 1}] \
        "$length flops from $clocks, [llength $::scan_lockups] lockup latches, ends at $end"
    }
  }
  report "scan chains" [expr {$chained == $flops}] "$chained of $flops flops on a chain"
}

item routing {
  set top [limit top_layer]
  set supply [limit top_supply_layer]
  lassign $signal_layers bottom highest
  set layers_ok [expr {[layer_number $bottom] >= [layer_number Metal1] && [layer_number $highest] <= [layer_number $top]}]
  report "routing layers" $layers_ok "signals $bottom to $highest, limit Metal1 to $top"
  report "grid layer" [expr {$supply_layer eq $supply}] "grid and supply pins on $supply_layer, limit $supply"

  set wrong {}
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {[$term getSigType] in {POWER GROUND}} {
          set ok [expr {[[$box getTechLayer] getName] eq $supply}]
        } else {
          set ok [expr {$level >= [layer_number Metal1] && $level <= [layer_number $top]}]
        }
        if {!$ok} {
          lappend wrong [$term getName]
        }
      }
    }
  }
  set wrong [lsort -unique $wrong]
  report "pin layers" [expr {[llength $wrong] == 0}] "[llength $wrong] pins off their layers [lrange $wrong 0 3]"

  set high {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > [layer_number $supply]} {
          lappend high [$net getName]
        }
      }
    }
  }
  report "grid top" [expr {[llength $high] == 0}] "no supply wire above $supply ([llength $high] found)"
}

foreach item [dict keys $listed_misses] {
  if {$item ni $listed_failed} {
    puts "FAIL $item: listed as a miss, but no such item reported a failure"
    incr failures
  }
}
if {$failures} {
  puts "$failures items failed"
  exit 1
}
if {[llength $listed_failed]} {
  puts "every other item passed; listed misses: [join $listed_failed {, }]"
  exit 0
}
puts "all items passed"
exit 0
