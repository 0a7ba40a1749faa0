source flow/common/kit.tcl
source flow/ishim_hf/settings.tcl

# The first top ECO with repair_design and buffering put sg13g2_buf_1 fanout
# buffers on the lanes' window logic and read -2.1 ns once rerouted, against
# -0.7 ns before it, so only sizing repairs setup here.
set eco_setup_margin 0.0
set eco_hold_margin 0.05
set eco_sizing_only 1

# partition clock pins
# A partition is signed off with its core and bx pins clocked at the same
# time, and its bx-to-core paths keep only tens of ps of hold. Once routed,
# the core pin of u_part2 read 0.23 ns after its bx pin, and one of its
# command registers missed hold into the offset SRAM by 0.22 ns in flat
# timing. The earlier pin of each pair gets pads in front of it until the two
# agree within the tolerance.
set pin_tolerance 0.03
proc eco_clock_steps {} {
  set pad [lindex $::pad_cells end-1]
  set pad_delay [lindex $::pad_cells end]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [get_cells u_part*] {
    set name [get_full_name $inst]
    set core [get_property [get_pins $name/clk_core] arrival_max_rise]
    set bx [get_property [get_pins $name/clk_bx] arrival_max_rise]
    set early [expr {$core < $bx ? "clk_core" : "clk_bx"}]
    set gap [expr {abs($core - $bx)}]
    set count [expr {int(round($gap / $pad_delay))}]
    puts [format "%s: core pin %.3f ns, bx pin %.3f ns, %d pads before %s" $name $core $bx \
      [expr {$gap > $::pin_tolerance ? $count : 0}] $early]
    if {$gap <= $::pin_tolerance} {
      continue
    }
    set box [[sta::sta_to_db_pin [get_pins $name/$early]] getBBox]
    set x [expr {[$box xMin] / double($dbu)}]
    set y [expr {[$box yMin] / double($dbu) - 10.0}]
    for {set index 0} {$index < $count} {incr index} {
      set net [get_nets -of_objects [get_pins $name/$early]]
      insert_buffer -buffer_cell $pad -net $net -load_pins [get_pins $name/$early] \
        -buffer_name ${name}_${early}_pad -net_name ${name}_${early}_pad_net -location [list $x $y]
    }
  }
}

source flow/common/eco.tcl
