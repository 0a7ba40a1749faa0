source flow/common/kit.tcl
source flow/hit_partition/settings.tcl

# In p05 the ECO repaired hold to its margin of 0.05 ns and sign-off then read
# +0.061 ns, so sign-off reads the partition's hold no worse than the flow's
# own extraction. Each change here routes every wire again (81 minutes in
# p05), so hold keeps 0.02 ns in hand, and a routed block that holds it keeps
# its wires.
set eco_hold_margin 0.02

# Sign-off read the partition's setup 0.25 to 0.37 ns worse than the flow's
# finish (p06 +0.050 against +0.327 ns, the release run's p08 -0.077 against
# +0.292 ns), because the flow timed the slow corner on the nominal
# capacitance, which sign-off takes times 1.12. The flow now reads one SPEF
# a corner scaled as sign-off's (flow/common/timing_corners.tcl); on p08 its
# session read that path at -0.207 ns against sign-off's -0.077 ns, since
# the kit's copy of the cell Liberty that the flow reads gives its input
# pins a capacitance range, whose upper end the timer takes for setup, where
# the flow platform's copy that sign-off reads gives one value. The
# ECO's setup margin is therefore 0.15 ns, as at the top, in place of the
# 0.30 ns that stood for the unscaled extraction.
set eco_setup_margin 0.15

# Hold delay cells that the extracted block no longer needs are replaced by
# a plain buffer where setup is short. In the routed block of p06, three sg13g2_dlygate4sd3_1
# in series, put in before routing, stood on the path into
# u_pipeline.s1_word_q[32] (about 3 ns at the slow corner), which missed setup
# by 0.335 ns while its hold slack through each of them was 0.52 to 1.53 ns.
# One cell at a time, a cell is replaced when setup at its output is below the
# ECO's setup margin and hold at its output exceeds its own fast-corner delay
# with the ECO's hold margin and 0.05 ns more; timing is updated after each,
# and hold repair below puts back what is then needed.
proc eco_data_steps {} {
  global eco_setup_margin eco_hold_margin reports hold_cell_replacement
  # A sizing pass ahead of the one that every level runs. In p08 the ECO's
  # one pass stopped at +0.042 ns against its margin ("Unable to repair all
  # setup violations"), and a pass run again on the finished block reached
  # +0.322 ns by sizing up one buffer (fanout750, sg13g2_buf_2 to buf_4).
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -sequence "sizeup"
  set log [open $reports/eco_hold_cells.txt w]
  set removed 0
  foreach cell [get_cells *] {
    if {![string match sg13g2_dlygate4sd* [get_property $cell ref_name]]} {
      continue
    }
    set name [get_full_name $cell]
    set output [get_pins $name/X]
    set input [get_pins $name/A]
    set setup [get_property $output slack_max]
    if {$setup >= $eco_setup_margin} {
      continue
    }
    set delay 0.0
    foreach edge {rise fall} {
      set delay [expr {max($delay, [get_property $output arrival_min_$edge] - [get_property $input arrival_min_$edge])}]
    }
    set hold [get_property $output slack_min]
    if {$hold <= $delay + $eco_hold_margin + 0.05} {
      puts $log [format "%s kept: setup %.3f ns, hold %.3f ns, delay %.3f ns" $name $setup $hold $delay]
      continue
    }
    # The cell becomes a plain buffer instead of being removed. remove_buffers
    # joins the nets on both sides, and the incremental global router, open
    # since the clock step, then stopped on the joined net (GRT-0703, "No
    # segment was found in the routing that connects to the pin position")
    # in the release run's fifth attempt, also with both nets' wires
    # removed first.
    replace_cell $name $hold_cell_replacement
    if {[get_property [get_cells $name] ref_name] ne $hold_cell_replacement} {
      error "hold cell $name was not replaced by $hold_cell_replacement"
    }
    puts $log [format "%s replaced: setup %.3f ns, hold %.3f ns, delay %.3f ns" $name $setup $hold $delay]
    incr removed
  }
  puts $log "hold cells replaced by $hold_cell_replacement: $removed"
  close $log

  # Sign-off asks for a buffer at each port that switches. In p06 repair
  # before routing took out the buffer of scan_in[2], whose net then ran from
  # the pin straight to a scan input, so every input port whose net reaches
  # a cell other than a buffer or a hold delay cell (antenna diodes aside)
  # gets a buffer at its pin.
  global port_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set log [open $reports/eco_port_buffers.txt w]
  set added 0
  foreach port [get_ports -filter "direction==input"] {
    set name [get_full_name $port]
    set net [get_nets -quiet $name]
    if {[llength $net] == 0} {
      continue
    }
    set loads {}
    set unbuffered 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match sg13g2_antenna* $master]} {
        continue
      }
      lappend loads $pin
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
        set unbuffered 1
      }
    }
    if {!$unbuffered} {
      continue
    }
    set box [[$block findBTerm $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $port_buffer -net $net -load_pins $loads \
      -buffer_name port_buffer_$added -net_name port_net_$added -location [list $x $y]
    puts $log "$name: [llength $loads] loads, buffer port_buffer_$added at $x $y"
    incr added
  }
  puts $log "port buffers added: $added"
  close $log
}
set port_buffer sg13g2_buf_4
set hold_cell_replacement sg13g2_buf_2

source flow/common/eco.tcl
