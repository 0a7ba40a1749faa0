proc scan_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

# The clock port that a flop's clock comes from, through clock gates and buffers.
proc scan_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      error "no clock root for [$inst getName]"
    }
    set source [$driver getInst]
    set input [$source findITerm CLK]
    if {$input eq "NULL"} {
      set input [$source findITerm A]
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# The net that a chain starts from, behind the port buffer when there is one.
proc scan_input_net {block port} {
  set net [[$block findBTerm $port] getNet]
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [string match sg13g2_buf_* [[[$pin getInst] getMaster] getName]]} {
      return [[[$pin getInst] findITerm X] getNet]
    }
  }
  return $net
}

proc scan_output_net {block inst} {
  set pin [$inst findITerm Q]
  if {[$pin getNet] eq "NULL"} {
    $pin connect [odb::dbNet_create $block [$inst getName]_scan]
  }
  return [$pin getNet]
}

# The chain ends at the scan output's port buffer. An output that the RTL
# ties low has none, so its tie cell gives way to a new buffer.
proc scan_close_chain {block port net} {
  set port_net [[$block findBTerm $port] getNet]
  set driver [scan_driver $port_net]
  set source [$driver getInst]
  if {[string match sg13g2_buf_* [[$source getMaster] getName]]} {
    set input [$source findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
    set tie [scan_driver $old]
    if {$tie ne "NULL" && [llength [$old getITerms]] == 1} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $old
    }
    return $source
  }
  if {![string match sg13g2_tie* [[$source getMaster] getName]]} {
    error "$port is driven by [$source getName], neither a port buffer nor a tie"
  }
  odb::dbInst_destroy $source
  # bracketed names break the parasitics of the nets beside the buffer
  set name [string map {\[ _ \] {}} $port]_buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  set box [[$block findBTerm $port] getBBox]
  $buffer setLocation [$box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A lockup latch ends the chain's run on one clock tree. It is transparent
# while the launching flop's clock is low, so the next tree captures the bit
# half a cycle later, whatever the skew between the trees.
proc scan_lockup {block flop net name} {
  set db [ord::get_db]
  set location [$flop getLocation]

  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
  set high [odb::dbNet_create $block ${name}_high]
  [$tie findITerm L_HI] connect $high

  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
  [$latch findITerm D] connect $net
  [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
  [$latch findITerm RESET_B] connect $high
  set out [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $out

  foreach inst [list $tie $latch] {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  return $out
}

# The regional clock gate that a flop's clock passes, or the clock port of an
# ungated leg.
proc scan_region {inst pattern} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set source [[scan_driver $net] getInst]
    if {[string match $pattern [$source getName]]} {
      return [$source getName]
    }
    set input [$source findITerm CLK]
    if {$input eq "NULL"} {
      set input [$source findITerm A]
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc stitch_scan_chains {chains band} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flops [dict create]
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      dict lappend flops [scan_clock_root $inst] $inst
    }
  }

  set buffers {}
  dict for {clock numbers} $chains {
    if {![dict exists $flops $clock]} {
      error "no scan flop is clocked from $clock"
    }

    # serpentine through horizontal bands
    set ordered {}
    foreach inst [dict get $flops $clock] {
      lassign [$inst getLocation] x y
      set row [expr {int($y / ($band * $dbu))}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend ordered [list $row $key $inst]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] {lindex $item 2}]

    set count [llength $numbers]
    set length [expr {int(ceil([llength $ordered] / double($count)))}]
    foreach number $numbers {
      set chain [lrange $ordered 0 [expr {$length - 1}]]
      set ordered [lrange $ordered $length end]
      set net [scan_input_net $block "scan_in\[$number\]"]
      foreach inst $chain {
        [$inst findITerm SCD] connect $net
        set net [scan_output_net $block $inst]
      }
      # The chain leaves the block for another tree, through a lockup latch
      # beside the output buffer.
      set net [scan_lockup $block [lindex $chain end] $net scan_lockup_$number]
      set buffer [scan_close_chain $block "scan_out\[$number\]" $net]
      foreach name [list scan_lockup_$number scan_lockup_${number}_tie] {
        [$block findInst $name] setLocation {*}[$buffer getLocation]
      }
      lappend buffers $buffer
      puts "scan chain $number: [llength $chain] flops from $clock"
    }
  }
  return $buffers
}
