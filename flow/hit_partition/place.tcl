source flow/common/kit.tcl
source flow/hit_partition/settings.tcl
set out build/$design
set_thread_count $::env(THREADS)

read_db $out/3_pdn.odb
read_libraries $sram_masters $corners
read_constraints constraints/$design.func.sdc
source $kit_rc
set_routing_layers -signal [join $signal_layers -]
set block [ord::get_db_block]

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return NULL
}

repair_tie_fanout -separation 5 [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]
repair_tie_fanout -separation 5 [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]
# Port buffers are the default, the weakest buffer. sg13g2_buf_4 at every
# output was tried in the attempts at a whole make signoff and gained the
# top nothing, because the partition's Liberty model gives every output the
# same load slope whatever drives it; the top puts its own buffer beside each
# wake pin instead. That partition then missed setup by 0.267 ns after its
# ECO, on a placement that the change had moved, so the placement of p06,
# which is signed off, is kept.
buffer_ports -inputs -outputs

# gap between the south SRAMs: south pin buffers, the wake copies and the
# gates between them and the wake pin
set group [$block findGroup south_gap]
set die_bottom [[$block getDieArea] yMin]
foreach term [$block getBTerms] {
  if {[[$term getBBox] yMin] != $die_bottom || [$term getNet] eq "NULL"} {
    continue
  }
  foreach pin [[$term getNet] getITerms] {
    if {[string match sg13g2_buf_* [[[$pin getInst] getMaster] getName]]} {
      $group addInst [$pin getInst]
    }
  }
}
set wake_cells {}
set frontier [list [driver_of [[$block findBTerm wake] getNet]]]
for {set level 0} {$level < 4} {incr level} {
  set next {}
  foreach inst $frontier {
    if {$inst eq "NULL" || $inst in $wake_cells} {
      continue
    }
    lappend wake_cells $inst
    if {[[$inst getMaster] isSequential]} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend next [driver_of [$pin getNet]]
      }
    }
  }
  set frontier $next
}
foreach inst $wake_cells {
  set sequential [[$inst getMaster] isSequential]
  if {[$inst getGroup] eq "NULL" && (!$sequential || [string match *wake_copy* [$inst getName]])} {
    $group addInst $inst
  }
}
puts "south gap holds [llength [$group getInsts]] cells"

# north band: lane pin buffers, lane input registers, FIFO entries and gates
set band [$block findGroup north_band]
set die_top [[$block getDieArea] yMax]
foreach term [$block getBTerms] {
  if {[[$term getBBox] yMax] != $die_top || [$term getNet] eq "NULL"} {
    continue
  }
  foreach pin [[$term getNet] getITerms] {
    if {[string match sg13g2_buf_* [[[$pin getInst] getMaster] getName]]} {
      $band addInst [$pin getInst]
    }
  }
}
set band_patterns {u_lane0.* u_lane1.* u_fifo.entry* u_fifo.g_entry* u_fifo.read_select*}
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || ![[$inst getMaster] isSequential] && ![string match *.u_gate.u_cell [$inst getName]]} {
    continue
  }
  foreach pattern $band_patterns {
    if {[string match $pattern [$inst getName]]} {
      $band addInst $inst
      break
    }
  }
}

# The read multiplexer and the write selection sit with the entries, so that
# only the words' read data leave the band. They are found from the entry
# registers' pins, a few levels of logic each way.
proc band_cone {start direction depth} {
  set found {}
  set frontier $start
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach inst $frontier {
      foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        if {$direction eq "forward" && ![$pin isOutputSignal]} {
          continue
        }
        if {$direction eq "backward" && ![$pin isInputSignal]} {
          continue
        }
        foreach other [$net getITerms] {
          set cell [$other getInst]
          set master [$cell getMaster]
          if {[$master isSequential] || [$master isBlock] || [$cell getGroup] ne "NULL" || $cell in $found} {
            continue
          }
          if {($direction eq "forward") == [$other isInputSignal]} {
            lappend found $cell
            lappend next $cell
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}
set entries {}
set gates {}
foreach inst [$band getInsts] {
  if {[string match u_fifo.entry* [$inst getName]]} {
    lappend entries $inst
  } elseif {[string match *u_gate.u_cell [$inst getName]]} {
    lappend gates $inst
  }
}
foreach inst [concat [band_cone $entries forward 6] [band_cone $entries backward 2] [band_cone $gates backward 3]] {
  if {[$inst getGroup] eq "NULL"} {
    $band addInst $inst
  }
}
puts "north band holds [llength [$band getInsts]] cells"

# -timing_driven and -routability_driven leave this placement unchanged in
# the installed OpenROAD, so timing is recovered by repair_timing below.
# The band's read multiplexer and write selection need room to route, so
# the first pass spreads it over the whole band.
set band_density 0.55
global_placement -density $band_density -skip_io

# The placer keeps the band's cells inside it, but spreads the rest over the
# whole core, band included, and legalising then pushed them out by up to
# 500 um. The rest is placed again with the band's cells fixed. The fence
# goes then, because repair and clock buffers join no group and failed to
# legalise beside it. No blockage keeps the rest out of the band any more:
# with the carried crossing numbers the rest needs the band's free sites,
# and a blockage over the band's upper rows left it at 103% of the free
# area (GPL-0301) even with 62 of the band's 71 rows open (trials of r35).
set band_cells [$band getInsts]
foreach inst $band_cells {
  $band removeInst $inst
  $inst setPlacementStatus FIRM
}
odb::dbGroup_destroy $band
odb::dbRegion_destroy [$block findRegion north_band]
global_placement -density $place_density -skip_io -incremental
foreach inst $band_cells {
  $inst setPlacementStatus PLACED
}

# A tie cell that holds an SRAM pin goes beside the pin. In p03 the tie of
# one SRAM's A_BIST_MEN stood 234 um away and reached the pin only over
# Metal5, and the strict antenna deck read 220.2 on the pin's stub.
set moved_ties 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    foreach load [[$pin getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        lassign [$load getAvgXY] found x y
        $inst setLocation $x $y
        incr moved_ties
        break
      }
    }
  }
}
puts "tie cells moved beside their SRAM pins: $moved_ties"

# scan chains by location, once the flops have a place
source flow/common/scan_stitch.tcl
foreach inst [stitch_scan_chains $scan_chains $scan_band] {
  if {[$inst getGroup] eq "NULL"} {
    $group addInst $inst
  }
}

# Case analysis makes the scan enable a constant, and repair_design leaves a
# constant net alone with its 2,200 loads. The enable is freed while the
# design is repaired and the constraints are read again after.
set_dont_use $repair_dont_use
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
read_constraints constraints/$design.func.sdc
repair_timing -setup -setup_margin 0.0
repair_design
detailed_placement
check_placement -verbose
global_connect

# supplies
check_power_grid -net VDD
check_power_grid -net VSS
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      error "[$inst getName]/[[$pin getMTerm] getName] has no supply"
    }
  }
}

# timing before the tree, slow corner
estimate_parasitics -placement
check_constraints
set reports $out/reports
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/place_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
set summary [open $reports/place_summary.txt w]
puts $summary [format "worst setup slack, slow: %.3f ns" [sta::worst_slack -corner slow -max]]
puts $summary [format "total negative setup slack, slow: %.3f ns" [sta::total_negative_slack -corner slow -max]]
puts $summary [format "worst hold slack, fast: %.3f ns" [sta::worst_slack -corner fast -min]]
close $summary
report_design_area >> $reports/place_summary.txt

write_db $out/4_place.odb
write_def $out/4_place.def

# A trial global route after the checkpoint shows whether the halos and
# channels route. It stops the stage on overflow.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/place_congestion.rpt
