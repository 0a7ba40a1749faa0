# Antenna diodes at the gate pins
# A violation that rounds of repair_antennas leave gets a diode beside the
# gate's own cell, and its net is routed again. In the release run (t08) the
# top's balance stage left 238 against 200 on Metal2 at
# u_lane1.u_uplink_buffer.read_data_q[32]_reg/D, and each round's diodes
# joined the net over Metal3, above the Metal2 piece on the gate. The
# detailed route after the diodes can leave other nets over the ratio (two in
# the release run), so pin_diode_rounds repeats the step. Both levels' finish
# stages source this file; they need antenna_diode, reports and route_threads
# of their settings, and the routing layers and adjustments set.
proc pin_diodes {round} {
  global antenna_diode reports route_threads
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $antenna_diode 0]]
  set report $reports/finish_pin_antennas_$round.txt
  check_antennas -report_file $report
  set log [open $reports/finish_pin_diodes_$round.txt w]
  set count 0
  set nets {}
  set file [open $report r]
  set net ""
  while {[gets $file line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      set net [$block findNet $name]
    } elseif {[regexp {^  Pin: +(\S+)/(\S+) } $line -> inst_name term_name] && $net ne "" && $net ne "NULL"} {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $inst_name]]
      }
      if {$inst eq "NULL"} {
        close $log
        error "pin_diodes: no instance $inst_name"
      }
      lassign [$inst getLocation] x y
      set diode [odb::dbInst_create $block $master pin_diode_${round}_$count]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm [lindex $antenna_diode 1]] connect $net
      puts $log "[$net getName]: diode pin_diode_${round}_$count beside $inst_name/$term_name"
      lappend nets $net
      incr count
    }
  }
  close $file
  puts $log "pin diodes: $count"
  close $log
  if {$count == 0} {
    return
  }
  reroute_diode_nets $nets
}

# Legalises the new diodes and routes their nets again. Detailed placement
# may also move a cell that was already routed: in the whole run r11 it moved
# the ECO route's antenna diode ANTENNA_122 by 75.4 um, whose net net540 was
# left open at the old site (sign-off's routing, LVS and parasitics checks
# failed on it, and setup read -0.708 ns). Every cell that moved has its nets
# routed again with the diodes' nets, and each is listed in the log.
proc reroute_diode_nets {nets} {
  global reports route_threads
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
      dict set before [$inst getName] [$inst getLocation]
    }
  }
  detailed_placement
  set moved 0
  dict for {name location} $before {
    set inst [$block findInst $name]
    if {[$inst getLocation] eq $location} {
      continue
    }
    incr moved
    puts "reroute_diode_nets: $name moved from $location to [$inst getLocation]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  puts "reroute_diode_nets: $moved placed cells moved, [llength $nets] nets routed again"
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set_thread_count $route_threads
  detailed_route -output_drc $reports/finish_drc.rpt -verbose 1
  set_thread_count $::env(THREADS)
}

proc pin_diode_rounds {rounds} {
  for {set round 0} {$round < $rounds && [check_antennas]} {incr round} {
    pin_diodes $round
  }
}

# Occupied stretches of each row, by the row's lower edge.
proc occupy_rows {block} {
  global occupied
  set occupied [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set b [$inst getBBox]
    dict lappend occupied [$b yMin] [list [$b xMin] [$b xMax]]
  }
}

# The free site nearest to x in the twelve nearest rows below (or above) the
# box that cover x, up to twenty sites to each side. A site's cost is four
# times its distance across plus its distance out from the box, since the
# pin's wire leaves it upright on Metal2. Returns x, y and orientation, or an
# empty list. The site found is marked taken.
proc free_site {box x below width} {
  global occupied
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set r [$row getBBox]
    if {[$r xMin] > $x - $width || [$r xMax] < $x + $width} {
      continue
    }
    if {$below && [$r yMax] <= [$box yMin]} {
      lappend rows [list [expr {[$box yMin] - [$r yMax]}] $row]
    } elseif {!$below && [$r yMin] >= [$box yMax]} {
      lappend rows [list [expr {[$r yMin] - [$box yMax]}] $row]
    }
  }
  set best {}
  set best_cost {}
  foreach entry [lrange [lsort -integer -index 0 $rows] 0 11] {
    lassign $entry out row
    set r [$row getBBox]
    set pitch [$row getSpacing]
    set origin [lindex [$row getOrigin] 0]
    set k0 [expr {round(double($x - $width / 2 - $origin) / $pitch)}]
    set taken [expr {[dict exists $occupied [$r yMin]] ? [dict get $occupied [$r yMin]] : {}}]
    for {set step -20} {$step <= 20} {incr step} {
      set left [expr {$origin + ($k0 + $step) * $pitch}]
      set right [expr {$left + $width}]
      if {$left < [$r xMin] || $right > [$r xMax]} {
        continue
      }
      set cost [expr {4 * abs($left + $width / 2 - $x) + $out}]
      if {$best_cost ne "" && $cost >= $best_cost} {
        continue
      }
      set free 1
      foreach span $taken {
        if {[lindex $span 0] < $right && [lindex $span 1] > $left} {
          set free 0
          break
        }
      }
      if {$free} {
        set best [list $left [$r yMin] [$row getOrient]]
        set best_cost $cost
      }
    }
  }
  if {$best ne ""} {
    lassign $best left y
    dict lappend occupied $y [list $left [expr {$left + $width}]]
  }
  return $best
}

# Diodes at the SRAM inputs
# The SRAM's LEF gives each input 0.20 um2 of gate and 3.9 um2 of Metal2
# inside the macro, while its layout holds about 15 um2 more Metal2 on the
# nets to those gates. The stricter antenna deck therefore read 236.4 and
# 223.4 in the closure run r09 on the two top nets into A_ADDR[4] of
# u_lane0.u_store_low and A_ADDR[8] of u_lane0.u_store_high, where
# check_antennas read 161.8 and 150.3 against 200: 73 to 75 more. Every SRAM
# input whose unprotected ratio in check_antennas, on any layer whose limit
# is 200 or less, exceeds the threshold gets a diode, and its net is routed
# again. Only masters named RM_* count, so a partition's abstract at the top
# is left out.
# The rows stop at the SRAM's halo, so the diode goes on a free site of the
# rows outside it, as nearly in line with the pin as one is (free_site).
# Left to detailed placement, the diode of A_ADDR[8] of u_lane0.u_store_high
# landed 26 um to the side on a trial of r09's top: the wire came down from
# the pin on Metal2 and reached the diode over Metal3, so the Metal2 under the
# gate stayed unprotected and the strict deck read 223.4 again. A diode in
# line with the pin sits under that Metal2 wire, as those of
# u_lane0.u_store_low were, whose worst net read 236.4 before and passed.
proc macro_pin_diodes {threshold} {
  global antenna_diode reports
  set block [ord::get_db_block]
  occupy_rows $block
  set master [[ord::get_db] findMaster [lindex $antenna_diode 0]]
  set log [open $reports/finish_macro_pin_diodes.txt w]
  set nets {}
  set count 0
  set checked 0
  set scratch $reports/finish_macro_pin_antenna.txt
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match RM_* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      incr checked
      check_antennas -net [$net getName] -verbose -report_file $scratch
      set file [open $scratch r]
      set lines [split [read $file] \n]
      close $file
      set worst 0.0
      set worst_layer ""
      set layer ""
      for {set i 0} {$i < [llength $lines]} {incr i} {
        set line [lindex $lines $i]
        if {[regexp {Layer: (\S+)} $line -> layer]} {
          continue
        }
        if {[regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> ratio]
            && [regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\)} [lindex $lines [expr {$i + 1}]] -> required]
            && $required > 0 && $required <= 200.0 && $ratio > $worst} {
          set worst $ratio
          set worst_layer $layer
        }
      }
      if {$worst_layer eq ""} {
        # a net with no unprotected layer reads no ratio here
        continue
      }
      if {$worst <= $threshold} {
        continue
      }
      set pin [$iterm getBBox]
      set below [expr {[$pin yMin] + [$pin yMax] < [$box yMin] + [$box yMax]}]
      set diode [odb::dbInst_create $block $master macro_pin_diode_$count]
      set site [free_site $box [expr {([$pin xMin] + [$pin xMax]) / 2}] $below [$master getWidth]]
      if {$site ne ""} {
        lassign $site x y orient
        $diode setOrient $orient
        set where [format "at %.2f %.2f um" [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      } else {
        # no free site near the pin: detailed placement finds one
        set x [$pin xMin]
        set y [expr {$below ? [$box yMin] - [$master getHeight] : [$box yMax]}]
        set where "left to detailed placement"
      }
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm [lindex $antenna_diode 1]] connect $net
      puts $log "[$net getName]: [$inst getName]/[[$iterm getMTerm] getName] ratio $worst on $worst_layer, diode macro_pin_diode_$count $where"
      lappend nets $net
      incr count
    }
  }
  file delete $scratch
  puts $log "SRAM inputs checked: $checked, over $threshold: $count"
  close $log
  puts "macro pin diodes: $count of $checked SRAM inputs over $threshold"
  if {$checked == 0} {
    error "macro_pin_diodes: no SRAM input found"
  }
  if {$count > 0} {
    reroute_diode_nets $nets
  }
}
