source flow/common/kit.tcl
source flow/ishim_hf/settings.tcl
set route_threads $post_route_threads

# The first top ECO with repair_design and buffering put sg13g2_buf_1 fanout
# buffers on the lanes' window logic and read -2.1 ns once rerouted, against
# -0.7 ns before it, so only sizing repairs setup here.
# Sign-off's extraction read the last path of t04 0.115 ns slower than the
# flow's own (-0.052 against +0.063 ns), so sizing keeps 0.15 ns in hand.
set eco_setup_margin 0.15
set eco_hold_margin 0.05
set eco_sizing_only 1
# signal nets above this capacitance (nominal, pF) get a strong driver
set long_net_cap 0.55
set long_net_buffer sg13g2_buf_16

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

# An SRAM input pin has a slew limit of its own (0.595 ns at the slow
# corner). In t32 lane 0's A_DIN[1] was driven by an sg13g2_mux2_1 315 um
# away and sign-off read 0.688 ns on the pin. Every SRAM input whose driver
# lies more than 200 um from the pin also gets a buffer beside the pin (22
# pins on t32's layout).
set sram_far_driver 200.0
proc eco_data_steps {} {
  global sram_far_load sram_far_driver sram_pin_buffer reports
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

  set count 0
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal] || [$pin getNet] eq "NULL" || [[$pin getNet] getFirstOutput] eq "NULL"} {
        continue
      }
      lassign [$pin getAvgXY] found pin_x pin_y
      lassign [[[$pin getNet] getFirstOutput] getAvgXY] found x y
      set far [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      if {$far <= $sram_far_driver} {
        continue
      }
      set name "[$inst getName]/[[$pin getMTerm] getName]"
      insert_buffer -buffer_cell $sram_pin_buffer -load_pins [get_pins $name] \
        -buffer_name sram_input_buffer_$count -net_name sram_input_net_$count \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
      puts $log [format "%s driver %.0f um away: buffer sram_input_buffer_%d" $name $far $count]
      incr count
    }
  }
  puts $log "input buffers: $count"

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

  # Long nets. In r24 the detailed route took seven nets of lane 0 round the
  # channel between u_part0 and u_part1 and back, 2.5 to 4.5 mm of wire for
  # loads within 400 um of their driver, where the channel beside lane 0
  # (between u_part1 and its SRAMs) was full; they carried 0.68 to 0.88 pF
  # (nominal), and sign-off read 13 pins over the slew limit (up to 3.57 ns
  # against 2.51) and two flop outputs over their capacitance limit (908 fF
  # against 600). The next largest signal net carried 0.47 pF. Every signal
  # net above long_net_cap in the routed block's extraction is now driven by
  # an sg13g2_buf_16: a buffer that drives it is resized to one, and any
  # other driver gets one beside it.
  global out long_net_cap long_net_buffer
  set names [dict create]
  set caps [dict create]
  set spef [open [corner_spef $out/6_route typical]]
  while {[gets $spef line] >= 0} {
    if {[regexp {^\*D_NET (\S+) (\S+)} $line -> id cap]} {
      if {$cap > $long_net_cap} {
        dict set caps $id $cap
      }
    } elseif {[regexp {^(\*[0-9]+) (\S+)$} $line -> id name]} {
      dict set names $id $name
    }
  }
  close $spef
  set count 0
  set resized 0
  dict for {id cap} $caps {
    if {![dict exists $names $id]} {
      error "long net $id has no name in the SPEF's name map"
    }
    # The SPEF escapes the hierarchy's dots, which the database keeps plain.
    set spef_name [dict get $names $id]
    set net NULL
    foreach name [list [string map {\\. .} $spef_name] [string map {\\ {}} $spef_name] $spef_name] {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        break
      }
    }
    if {$net eq "NULL"} {
      error "long net [dict get $names $id] not found"
    }
    if {[$net getSigType] eq "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts $log [format "%s: %.3f pF, driven by a port, left" [$net getName] $cap]
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $long_net_buffer} {
      puts $log [format "%s: %.3f pF, driven by %s already" [$net getName] $cap $long_net_buffer]
      continue
    }
    if {[string match sg13g2_buf_* $master]} {
      replace_cell [$inst getName] $long_net_buffer
      puts $log [format "%s: %.3f pF, driver %s resized from %s" [$net getName] $cap [$inst getName] $master]
      incr resized
      continue
    }
    set pin [get_pins "[$inst getName]/[[$driver getMTerm] getName]"]
    set sta_net [get_nets -of_objects $pin]
    set loads [get_pins -of_objects $sta_net -filter "direction==input"]
    lassign [$driver getAvgXY] found pin_x pin_y
    insert_buffer -buffer_cell $long_net_buffer -net $sta_net -load_pins $loads \
      -buffer_name long_net_buffer_$count -net_name long_net_$count \
      -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
    puts $log [format "%s: %.3f pF, driver %s (%s): buffer long_net_buffer_%d" [$net getName] $cap [$inst getName] $master $count]
    incr count
  }
  puts $log "long net buffers: $count, long net drivers resized: $resized"

  # Launch registers of the paths below the setup margin at the slow corner
  # are sized up. In the release run (t08) the last window compare path began
  # at an sg13g2_sdfrbpq_1 driving 120 fF in 0.65 ns, and the ECO's sizing
  # leaves registers alone.
  global eco_setup_margin
  set stronger {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}
  set upsized {}
  set sized 0
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $eco_setup_margin -group_path_count 1000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
      continue
    }
    set cell [get_cells -of_objects $start]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {$name in $upsized} {
      continue
    }
    if {![dict exists $stronger $master]} {
      puts $log [format "%s: %s has no stronger twin (path slack %.3f ns)" $name $master [get_property $path slack]]
      lappend upsized $name
      continue
    }
    replace_cell $name [dict get $stronger $master]
    puts $log [format "%s: %s to %s (path slack %.3f ns)" $name $master [dict get $stronger $master] [get_property $path slack]]
    lappend upsized $name
    incr sized
  }
  puts $log "launch registers sized up: $sized"

  # Read registers of the SRAMs whose setup slack at the slow corner is below
  # the margin move to their SRAM pin, with the buffers between them. In t08
  # lane 0's B_DOUT[0] reached read_data_q[0] over two wire buffers and missed
  # by 0.100 ns at sign-off; moving them to the pin read 0.266 ns better on
  # placement estimates of t06's ECO database. The macros' pins are on their
  # bottom edges, so the cells go 5 um below the pin, and the legaliser
  # places them.
  set moved 0
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $eco_setup_margin -group_path_count 1000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {[get_property $end is_port] || [get_property $end lib_pin_name] ne "D"} {
      continue
    }
    set register [sta::sta_to_db_inst [get_cells -of_objects $end]]
    set chain {}
    set sram_pin ""
    set net [[$register findITerm D] getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver $term
        }
      }
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match RM_IHPSG13* $master]} {
        set sram_pin $driver
        break
      }
      if {![string match sg13g2_buf_* $master] || [llength [$net getITerms]] != 2} {
        break
      }
      lappend chain $inst
      set net [[$inst findITerm A] getNet]
    }
    if {$sram_pin eq ""} {
      continue
    }
    lassign [$sram_pin getAvgXY] found x y
    foreach inst [concat $chain [list $register]] {
      $inst setLocation $x [expr {$y - 5 * $dbu}]
      $inst setPlacementStatus PLACED
    }
    puts $log [format "%s (slack %.3f ns): register and %d buffers moved to %s/%s" [$register getName] [get_property $path slack] \
      [llength $chain] [[$sram_pin getInst] getName] [[$sram_pin getMTerm] getName]]
    incr moved
  }
  puts $log "read registers moved: $moved"
  if {$moved} {
    detailed_placement
  }

  # Useful skew. A register that still misses setup after a sizing pass gets
  # a delay cell on its clock pin, when the paths that it launches keep the
  # delay and the setup margin, hold into it keeps the delay, and its clock
  # then arrives no later than the latest register of its clock, so that
  # skew and insertion do not grow. In t08 the window compare path into
  # u_lane0.g_input[0].u_progress.reached_q missed by 0.194 ns at sign-off,
  # with its capture clock 0.40 ns earlier than its launch clock and 8 ns of
  # logic that sizing did not shorten. The smallest delay cell that gives the
  # delay is kept.
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -sequence "sizeup"
  global skew_cells skew_target skew_limit
  set latest [dict create]
  foreach clock [all_clocks] {
    set name [get_property $clock name]
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      set arrival [get_property $pin arrival_max_rise]
      if {![dict exists $latest $name] || $arrival > [dict get $latest $name]} {
        dict set latest $name $arrival
      }
    }
  }
  puts $log "latest register clock arrival at the slow corner: $latest"
  set skewed 0
  # Registers short of the skew target are taken, not only failing ones: the
  # ECO judges them on the routed wires, and its own route then moves them.
  # In r10 the window compare capture register was not failing in the ECO's
  # session and missed by 0.070 ns after its route, at the balance stage's
  # first measurement and at sign-off (-0.068 ns).
  # The candidates are read before any change, since a change to the netlist
  # may free the timer's path objects.
  set candidates {}
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $skew_target -group_path_count 1000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {[get_property $end is_port] || [get_property $end lib_pin_name] ne "D"} {
      continue
    }
    lappend candidates [list [get_full_name [get_cells -of_objects $end]] \
      [get_property [get_property $path endpoint_clock] name] [get_property $path slack]]
  }
  foreach candidate $candidates {
    if {$skewed >= $skew_limit} {
      break
    }
    lassign $candidate register clock slack
    set clock_pin [get_pins $register/CLK]
    set end [get_pins $register/D]
    set need [expr {$skew_target - $slack}]
    if {$need <= 0.0} {
      continue
    }
    set launched [get_property [get_pins $register/Q] slack_max]
    set hold [get_property $end slack_min]
    set arrival [get_property $clock_pin arrival_max_rise]
    set room [expr {[dict get $latest $clock] - $arrival}]
    if {$launched < $need + $eco_setup_margin || $hold < $need || $room < $need} {
      puts $log [format "%s (slack %.3f ns): needs %.3f ns, kept (launched paths %.3f ns, hold %.3f ns, room %.3f ns)" $register $slack $need $launched $hold $room]
      continue
    }
    set net [get_nets -of_objects $clock_pin]
    set db_pin [sta::sta_to_db_pin $clock_pin]
    lassign [$db_pin getAvgXY] found x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell [lindex $skew_cells 0] -net $net -load_pins [list $clock_pin] \
      -buffer_name useful_skew_$skewed -net_name useful_skew_net_$skewed -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    # the new cell drives the clock pin; insert_buffer may extend its name
    set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"]
    set skew_cell [get_full_name [get_cells -of_objects $driver]]
    if {[get_property [get_cells $skew_cell] ref_name] ne [lindex $skew_cells 0]} {
      error "useful skew: no [lindex $skew_cells 0] drives $register/CLK"
    }
    set delay 0.0
    foreach master $skew_cells {
      replace_cell $skew_cell $master
      set delay [expr {[get_property [get_pins $register/CLK] arrival_max_rise] - $arrival}]
      if {$delay >= $need || $delay >= $room} {
        break
      }
    }
    if {$delay > $room || $delay > $hold || [get_property [get_pins $register/Q] slack_max] < $eco_setup_margin} {
      # the larger cell overshot: back to the one before it
      set index [lsearch $skew_cells $master]
      if {$index > 0} {
        replace_cell $skew_cell [lindex $skew_cells [expr {$index - 1}]]
        set master [lindex $skew_cells [expr {$index - 1}]]
        set delay [expr {[get_property [get_pins $register/CLK] arrival_max_rise] - $arrival}]
      }
    }
    puts $log [format "%s (slack %.3f ns): needs %.3f ns, %s %s on its clock pin adds %.3f ns (launched paths %.3f ns, hold %.3f ns before)" \
      $register $slack $need $skew_cell $master $delay $launched $hold]
    incr skewed
  }
  puts $log "useful skew cells: $skewed"
  close $log
}
set skew_cells {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
# setup slack aimed at, and the most registers that get a skew cell
# The ECO routes every wire again after its session: in r10 that took 0.12 ns
# from the window compare capture register (+0.050 ns in the session, -0.070
# ns at the balance stage's first measurement), so the target clears it.
set skew_target 0.20
set skew_limit 20
set wake_pin_buffer sg13g2_buf_8

source flow/common/eco.tcl
