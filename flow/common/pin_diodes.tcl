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
  detailed_placement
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
