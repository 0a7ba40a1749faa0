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

# The id of the region that an instance belongs to, directly or through its
# group (the top's ungated region holds its cells by a group), or -1
proc eco_region_id {inst} {
  if {[$inst getRegion] ne "NULL"} {
    return [[$inst getRegion] getId]
  }
  set group [$inst getGroup]
  if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
    return [[$group getRegion] getId]
  }
  return -1
}

# Resized cells back near their own sites
# In the whole run r11 the placement below moved the partition's resized
# cells, every other cell locked, by up to 131.8 um (hold4586, made narrower,
# from the north band to 120 um west), after the repair had judged them
# where they stood; setup then read -0.708 ns through them at the finish
# (design review R59). Each resized cell that the placement moved by more
# than one site goes to the free site nearest its own within four rows and
# 40 um, if that is nearer than where the placement put it, keeping out of
# any region it does not belong to. Each move is listed in the report.
proc eco_return_moved {block prior report} {
  set log [open $report w]
  set occupied [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set b [$inst getBBox]
    dict lappend occupied [$b yMin] [list [$b xMin] [$b xMax]]
  }
  set regions {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend regions [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set rows {}
  foreach row [$block getRows] {
    lappend rows $row
  }
  set returned 0
  set worst_before 0
  set worst_after 0
  dict for {name location} $prior {
    set inst [$block findInst $name]
    lassign $location x0 y0
    lassign [$inst getLocation] x1 y1
    set width [[$inst getMaster] getWidth]
    # the cell's own span is left out while its site is sought
    set b [$inst getBBox]
    set own [list [$b xMin] [$b xMax]]
    set spans [dict get $occupied [$b yMin]]
    set index [lsearch -exact $spans $own]
    dict set occupied [$b yMin] [lreplace $spans $index $index]
    set moved [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set site [[lindex $rows 0] getSpacing]
    set best {}
    set best_cost $moved
    if {$moved > $site} {
      foreach row $rows {
        set r [$row getBBox]
        set out [expr {abs([$r yMin] - $y0)}]
        if {$out > 4 * [$r dy] || [$r xMin] > $x0 + 40000 || [$r xMax] < $x0 - 40000} {
          continue
        }
        set pitch [$row getSpacing]
        set origin [lindex [$row getOrigin] 0]
        set k0 [expr {round(double($x0 - $origin) / $pitch)}]
        set taken [expr {[dict exists $occupied [$r yMin]] ? [dict get $occupied [$r yMin]] : {}}]
        set steps [expr {40000 / $pitch}]
        for {set step -$steps} {$step <= $steps} {incr step} {
          set left [expr {$origin + ($k0 + $step) * $pitch}]
          set right [expr {$left + $width}]
          set cost [expr {abs($left - $x0) + $out}]
          if {$cost >= $best_cost || $left < [$r xMin] || $right > [$r xMax]} {
            continue
          }
          set free 1
          foreach span $taken {
            if {[lindex $span 0] < $right && [lindex $span 1] > $left} {
              set free 0
              break
            }
          }
          foreach entry $regions {
            lassign $entry region rx0 ry0 rx1 ry1
            set inside [expr {$left < $rx1 && $right > $rx0 && [$r yMin] < $ry1 && [$r yMax] > $ry0}]
            set within [expr {$left >= $rx0 && $right <= $rx1 && [$r yMin] >= $ry0 && [$r yMax] <= $ry1}]
            set member [expr {[eco_region_id $inst] == [$region getId]}]
            if {($inside && !$member) || ($member && !$within)} {
              set free 0
            }
          }
          if {$free} {
            set best [list $left [$r yMin] [$row getOrient]]
            set best_cost $cost
          }
        }
      }
    }
    if {$best ne ""} {
      lassign $best x y orient
      $inst setOrient $orient
      $inst setLocation $x $y
      incr returned
      puts $log [format "%s: placed %.2f um from its site, returned to %.2f um (%.2f %.2f um)" $name \
        [expr {$moved / 1000.0}] [expr {$best_cost / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    } elseif {$moved > 0} {
      puts $log [format "%s: placed %.2f um from its site, kept" $name [expr {$moved / 1000.0}]]
    }
    set b [$inst getBBox]
    dict lappend occupied [$b yMin] [list [$b xMin] [$b xMax]]
    set worst_before [expr {max($worst_before, $moved)}]
    set worst_after [expr {max($worst_after, $best eq "" ? $moved : $best_cost)}]
  }
  puts $log [format "resized cells: %d, returned: %d, farthest from its site %.2f um before and %.2f um after" \
    [dict size $prior] $returned [expr {$worst_before / 1000.0}] [expr {$worst_after / 1000.0}]]
  close $log
  puts "eco: $returned of [dict size $prior] resized cells returned near their sites"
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
# A resized cell that still fits where it stands, on the site grid, inside
# one row, over no other cell and inside its region or out of every region,
# is locked as well: in r11 the placement moved such cells, two narrowed
# delay cells among them, to make room for a wider one (wire3726, sized up
# to sg13g2_buf_16, took the sites of hold4585 and hold4586, which went 26
# and 132 um away). The row test came after r12, where the top's wire3213,
# sized up to sg13g2_buf_16 at the east end of a row beside an SRAM halo,
# reached 5.76 um past the row's end and was locked there; the placement
# checks then failed (DPL-0004).
set spans [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    set b [$inst getBBox]
    dict lappend spans [$b yMin] [list [$b xMin] [$b xMax] [$inst getName]]
  }
}
set row_spans [dict create]
foreach row [$block getRows] {
  set r [$row getBBox]
  dict lappend row_spans [$r yMin] [list [$r xMin] [$r xMax]]
}
set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$region getId] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# 1 if the box lies inside one row at its height, inside the instance's own
# region if it has one, and outside every region that it does not belong to
proc eco_fits_rows {inst b row_spans region_boxes} {
  set in_row 0
  if {[dict exists $row_spans [$b yMin]]} {
    foreach span [dict get $row_spans [$b yMin]] {
      if {[lindex $span 0] <= [$b xMin] && [lindex $span 1] >= [$b xMax]} {
        set in_row 1
        break
      }
    }
  }
  if {!$in_row} {
    return 0
  }
  set own [eco_region_id $inst]
  foreach entry $region_boxes {
    lassign $entry id rx0 ry0 rx1 ry1
    set inside [expr {[$b xMin] < $rx1 && [$b xMax] > $rx0 && [$b yMin] < $ry1 && [$b yMax] > $ry0}]
    set within [expr {[$b xMin] >= $rx0 && [$b xMax] <= $rx1 && [$b yMin] >= $ry0 && [$b yMax] <= $ry1}]
    if {($inside && $id != $own) || ($id == $own && $inside && !$within)} {
      return 0
    }
  }
  return 1
}
set row [lindex [$block getRows] 0]
set site_origin [lindex [$row getOrigin] 0]
set site_pitch [$row getSpacing]
set prior [dict create]
set kept 0
foreach name $changed {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![dict exists $masters $name]} {
    continue
  }
  dict set prior $name [$inst getLocation]
  set b [$inst getBBox]
  set fits [expr {([$b xMin] - $site_origin) % $site_pitch == 0 && [dict exists $spans [$b yMin]]
    && [eco_fits_rows $inst $b $row_spans $region_boxes]}]
  if {$fits} {
    foreach span [dict get $spans [$b yMin]] {
      lassign $span left right other
      if {$other ne $name && $left < [$b xMax] && $right > [$b xMin]} {
        set fits 0
        break
      }
    }
  }
  if {$fits && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
    incr kept
  }
}
puts "eco: $kept of [dict size $prior] resized cells fit where they stand and are kept there"

# Room beside resized cells
# The rows around the cells that the ECO resizes are about 97% full after
# the tree stage's repair, so a resized cell that no longer fits where it
# stands found its nearest free site up to 150 um away (wire3726 in r12 to
# r14, wire4032 in r24), and the wires that the repair had judged grew with
# it: in r24 the partition's finish read -0.151 ns through _16513_ and
# fanout894, moved 58 and 24 um. Within four rows and 20 um, wire4032
# (sized up to sg13g2_buf_8 in rows full over 80 um) still found no room,
# moved 147 um, and the finish read -0.115 ns through it. Each such cell now
# goes to the nearest
# place within eight rows and 40 um of its own site where the unchanged cells
# of that row, within 60 um on each side, can move just far enough apart to
# make room, into the gaps of that stretch, in the cell's own region or
# outside every region as it stands. Fixed cells, macros, new and resized
# cells and cells that reach past the stretch stay where they are; where no
# such place is found, the cell takes back its master from before the repair
# and keeps its site, or, where even that does not fit, is left to the
# placement below as before.
# Clock buffers and gates move aside too: in r24 they took 15 to 33 um of
# each 80 um around the cells that found no room, and each moves a few um at
# most, a wire change of about 1 fF. Every wire is routed again below, so a
# moved neighbour costs only its own short wires. Each cell is listed in the
# report eco_room.txt.
set room_window 60000
set room_reach 40000
set room_rows 8
# Spans of the row from y0 to y1, between x0 and x1, that a cell of region id
# own may not take: the boxes of other regions, and outside its own region's
# boxes when it has one
proc eco_region_bars {own y0 y1 x0 x1 region_boxes} {
  set bars {}
  set inside {}
  foreach entry $region_boxes {
    lassign $entry id rx0 ry0 rx1 ry1
    if {$ry0 >= $y1 || $ry1 <= $y0} {
      continue
    }
    if {$id == $own} {
      lappend inside [list $rx0 $rx1]
    } else {
      lappend bars [list $rx0 $rx1]
    }
  }
  if {$own >= 0} {
    set cursor $x0
    foreach span [lsort -integer -index 0 $inside] {
      lassign $span a b
      if {$a > $cursor} {
        lappend bars [list $cursor $a]
      }
      set cursor [expr {max($cursor, $b)}]
    }
    if {$cursor < $x1} {
      lappend bars [list $cursor $x1]
    }
  }
  return $bars
}
# The moves of the unchanged cells that make room for a cell of region own
# from t0 to t1 in the row at y ({name new_left distance} each), or "none"
proc eco_room_moves {name own y y_top t0 t1} {
  global spans row_spans region_boxes room_window room_movable block
  if {![dict exists $row_spans $y] || ![dict exists $spans $y]} {
    return none
  }
  set w0 [expr {$t0 - $room_window}]
  set w1 [expr {$t1 + $room_window}]
  set in_row 0
  foreach span [dict get $row_spans $y] {
    if {[lindex $span 0] <= $t0 && [lindex $span 1] >= $t1} {
      set w0 [expr {max($w0, [lindex $span 0])}]
      set w1 [expr {min($w1, [lindex $span 1])}]
      set in_row 1
    }
  }
  if {!$in_row} {
    return none
  }
  set bars [eco_region_bars $own $y $y_top $w0 $w1 $region_boxes]
  set movable {}
  foreach span [dict get $spans $y] {
    lassign $span left right other
    if {$other eq $name || $right <= $w0 || $left >= $w1} {
      continue
    }
    if {$left >= $w0 && $right <= $w1 && [dict exists $room_movable $other]
        && [dict get $room_movable $other] == $own} {
      lappend movable [list $left $right $other]
    } else {
      lappend bars [list $left $right]
    }
  }
  set lo $w0
  set hi $w1
  foreach bar $bars {
    lassign $bar a c
    if {$a < $t1 && $c > $t0} {
      return none
    } elseif {$c <= $t0} {
      set lo [expr {max($lo, $c)}]
    } elseif {$a >= $t1} {
      set hi [expr {min($hi, $a)}]
    }
  }
  # neighbours on the right go right and those on the left go left, each as
  # little as the one before it needs
  set moves {}
  set cursor $t1
  foreach cell [lsort -integer -index 0 $movable] {
    lassign $cell left right other
    if {$right <= $lo || $left >= $hi || ($left + $right) < ($t0 + $t1)} {
      continue
    }
    if {$left < $cursor} {
      lappend moves [list $other $cursor [expr {$cursor - $left}]]
      set cursor [expr {$cursor + $right - $left}]
    } else {
      set cursor $right
    }
  }
  if {$cursor > $hi} {
    return none
  }
  set cursor $t0
  foreach cell [lsort -integer -decreasing -index 1 $movable] {
    lassign $cell left right other
    if {$right <= $lo || $left >= $hi || ($left + $right) >= ($t0 + $t1)} {
      continue
    }
    if {$right > $cursor} {
      set new_left [expr {$cursor - ($right - $left)}]
      lappend moves [list $other $new_left [expr {$left - $new_left}]]
      set cursor $new_left
    } else {
      set cursor $left
    }
  }
  if {$cursor < $lo} {
    return none
  }
  return $moves
}
# unchanged cells that may move aside, with their region ids
set room_movable [dict create]
foreach inst $locked {
  dict set room_movable [$inst getName] [eco_region_id $inst]
}
set row_heights [lsort -integer [dict keys $row_spans]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set room_log [open $reports/eco_room.txt w]
set room_made 0
set room_failed 0
set room_reverted 0
set room_shifted 0
set room_farthest 0
set room_cell_farthest 0
foreach name $changed {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![dict exists $prior $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set b [$inst getBBox]
  set width [expr {[$b xMax] - [$b xMin]}]
  set own [eco_region_id $inst]
  lassign [dict get $prior $name] x0 y0
  set b0 [$b xMin]
  set k0 [expr {round(double($b0 - $site_origin) / $site_pitch)}]
  set home [expr {$site_origin + $k0 * $site_pitch}]
  set ybox [$b yMin]
  # candidate places by their distance from the cell's own site
  set candidates {}
  set steps [expr {$room_reach / $site_pitch}]
  foreach y $row_heights {
    if {abs($y - $ybox) > $room_rows * $row_height} {
      continue
    }
    for {set step -$steps} {$step <= $steps} {incr step} {
      set left [expr {$home + $step * $site_pitch}]
      lappend candidates [list [expr {abs($left - $b0) + abs($y - $ybox)}] $left $y]
    }
  }
  set found {}
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate cost left y
    set moves [eco_room_moves $name $own $y [expr {$y + $row_height}] $left [expr {$left + $width}]]
    if {$moves ne "none"} {
      set found [list $cost $left $y $moves]
      break
    }
  }
  if {$found eq ""} {
    # The cell takes back its master from before the repair, which stood
    # legally at this site, rather than move far from the wires that the
    # repair judged.
    set old_master [dict get $masters $name]
    set new_master [[$inst getMaster] getName]
    replace_cell $name $old_master
    set b [$inst getBBox]
    set fits [expr {[dict exists $spans [$b yMin]] && [eco_fits_rows $inst $b $row_spans $region_boxes]}]
    if {$fits} {
      foreach span [dict get $spans [$b yMin]] {
        lassign $span left right other
        if {$other ne $name && $left < [$b xMax] && $right > [$b xMin]} {
          set fits 0
          break
        }
      }
    }
    if {!$fits} {
      replace_cell $name $new_master
      puts $room_log [format "%s: no room within %d rows and %.1f um of its site, left to the placement" $name $room_rows [expr {$room_reach / 1000.0}]]
      incr room_failed
      continue
    }
    set row_list [dict get $spans [$b yMin]]
    set index [lsearch -exact -index 2 $row_list $name]
    if {$index >= 0} {
      dict set spans [$b yMin] [lreplace $row_list $index $index [list [$b xMin] [$b xMax] $name]]
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
    incr room_reverted
    puts $room_log [format "%s: no room within %d rows and %.1f um of its site, %s taken back (was sized to %s), kept at its site" \
      $name $room_rows [expr {$room_reach / 1000.0}] $old_master $new_master]
    continue
  }
  lassign $found cost left y moves
  set farthest 0
  foreach move $moves {
    lassign $move other new_left distance
    set o [$block findInst $other]
    # getBBox returns the instance's own box, which moves with it, so its
    # edges are read before the move; reading them after it shifted the
    # recorded span twice and let a later move overlap the cell (r28)
    set ob [$o getBBox]
    set old_left [$ob xMin]
    set old_right [$ob xMax]
    set dx [expr {$new_left - $old_left}]
    lassign [$o getLocation] ox oy
    # ODB moves no LOCKED instance: the neighbour is unlocked for the move
    $o setPlacementStatus PLACED
    $o setLocation [expr {$ox + $dx}] $oy
    $o setPlacementStatus LOCKED
    set farthest [expr {max($farthest, $distance)}]
    set row_list [dict get $spans $y]
    set index [lsearch -exact -index 2 $row_list $other]
    dict set spans $y [lreplace $row_list $index $index [list [expr {$old_left + $dx}] [expr {$old_right + $dx}] $other]]
  }
  # the cell itself, in the orientation of its new row
  set orient ""
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      set orient [$row getOrient]
      break
    }
  }
  set row_list [dict get $spans $ybox]
  set index [lsearch -exact -index 2 $row_list $name]
  if {$index >= 0} {
    dict set spans $ybox [lreplace $row_list $index $index]
  }
  $inst setOrient $orient
  set ob [$inst getBBox]
  lassign [$inst getLocation] ix iy
  $inst setLocation [expr {$ix + $left - [$ob xMin]}] [expr {$iy + $y - [$ob yMin]}]
  set nb [$inst getBBox]
  dict lappend spans $y [list [$nb xMin] [$nb xMax] $name]
  $inst setPlacementStatus LOCKED
  lappend locked $inst
  incr room_made
  incr room_shifted [llength $moves]
  set room_farthest [expr {max($room_farthest, $farthest)}]
  set room_cell_farthest [expr {max($room_cell_farthest, $cost)}]
  puts $room_log [format "%s: placed %.2f um from its site, %d neighbours moved by at most %.2f um" $name \
    [expr {$cost / 1000.0}] [llength $moves] [expr {$farthest / 1000.0}]]
}
puts $room_log [format "resized cells placed by room made beside them: %d (at most %.2f um from their sites), given back their masters: %d, left to the placement: %d; neighbours moved: %d, at most %.2f um" \
  $room_made [expr {$room_cell_farthest / 1000.0}] $room_reverted $room_failed $room_shifted [expr {$room_farthest / 1000.0}]]
close $room_log
puts "eco: room made beside $room_made resized cells, $room_reverted given back their masters, $room_failed left to the placement"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
eco_return_moved $block $prior $reports/eco_moves.txt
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
