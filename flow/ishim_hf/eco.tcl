source flow/common/kit.tcl
source flow/ishim_hf/settings.tcl

# The first top ECO with repair_design and buffering put sg13g2_buf_1 fanout
# buffers on the lanes' window logic and read -2.1 ns once rerouted, against
# -0.7 ns before it, so only sizing repairs setup here.
# Sign-off's extraction read the last path of t04 0.115 ns slower than the
# flow's own (-0.052 against +0.063 ns), so sizing keeps 0.15 ns in hand.
set eco_setup_margin 0.15
set eco_hold_margin 0.05
set eco_sizing_only 1

# The partition clock pins are balanced after the ECO, on its rerouted
# database (balance.tcl), because padding them here from one measurement
# overshot by up to 0.127 ns.

# An SRAM read pin drives its wire alone. In t04 the pin register of lane 0's
# B_DOUT[1] stood 313 um away, round the macro, and sign-off read 68.61 fF on
# the pin against its 64 fF. Every SRAM output whose farthest load lies more
# than 150 um from the pin gets a buffer beside the pin, which then drives
# the wire.
set sram_far_load 150.0
set sram_pin_buffer sg13g2_buf_4
proc eco_data_steps {} {
  global sram_far_load sram_pin_buffer reports
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set log [open $reports/eco_sram_buffers.txt w]
  set index 0
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
        continue
      }
      lassign [$pin getAvgXY] found pin_x pin_y
      set far 0.0
      foreach other [[$pin getNet] getITerms] {
        if {$other ne $pin} {
          lassign [$other getAvgXY] found x y
          set far [expr {max($far, (abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu))}]
        }
      }
      if {$far <= $sram_far_load} {
        continue
      }
      set name "[$inst getName]/[[$pin getMTerm] getName]"
      set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==input"]
      insert_buffer -buffer_cell $sram_pin_buffer -net [get_nets -of_objects [get_pins $name]] -load_pins $loads \
        -buffer_name sram_pin_buffer_$index -net_name sram_pin_net_$index \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
      puts $log [format "%s farthest load %.0f um: buffer sram_pin_buffer_%d" $name $far $index]
      incr index
    }
  }
  puts $log "buffers: $index"

  # The partition's Liberty model drives every output pin with the same weak
  # slope (about 4.4 ns/pF at the slow corner, whatever its port buffer), so
  # the wire from a partition's wake pin to the gate bank counted about
  # 0.36 ns on the pin in t06, where the wake paths missed setup by up to
  # 0.327 ns. Each wake pin gets a buffer of the top's own beside it, which
  # then drives the wire.
  global partition wake_pin_buffer
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} {
      continue
    }
    set name "[$inst getName]/wake"
    set net [get_nets -of_objects [get_pins $name]]
    set loads [get_pins -of_objects $net -filter "direction==input"]
    lassign [[$inst findITerm wake] getAvgXY] found pin_x pin_y
    insert_buffer -buffer_cell $wake_pin_buffer -net $net -load_pins $loads \
      -buffer_name wake_pin_buffer_$count -net_name wake_pin_net_$count \
      -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
    puts $log [format "%s: %d loads, buffer wake_pin_buffer_%d" $name [llength $loads] $count]
    incr count
  }
  puts $log "wake pin buffers: $count"
  close $log
}
set wake_pin_buffer sg13g2_buf_8

source flow/common/eco.tcl
