source flow/common/kit.tcl
source flow/ishim_hf/settings.tcl
set out build/$design
set_thread_count $::env(THREADS)

read_db $out/3_pdn.odb
read_libraries $sram_masters $corners
foreach corner $corners {
  read_liberty -corner $corner $partition_views/${partition}_$corner.lib
}
read_constraints constraints/$design.func.sdc
source $kit_rc
set_routing_layers -signal [join $signal_layers -]
set block [ord::get_db_block]

repair_tie_fanout -separation 5 [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]
repair_tie_fanout -separation 5 [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]
buffer_ports -inputs -outputs

global_placement -density $place_density -skip_io

# scan chains
# Chain k already runs through the four partitions in the netlist, each ending on a lockup latch. The top's own flops of the chain's clock are stitched by location between the scan_out pin of u_part3 and the scan_out[k] port buffer, which then moves from u_part3 back to its pin. They are taken one clock region at a time, with a lockup latch where the chain passes from one region's tree to the next.
source flow/common/scan_stitch.tcl
set flops [dict create]
set regions [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($scan_band * [$block getDbUnitsPerMicron]))}]
    set region [scan_region $inst $regional_gate_pattern]
    dict set regions $inst $region
    dict lappend flops [scan_clock_root $inst] [list $region $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
}
dict for {clock numbers} $scan_chains {
  set ordered [lmap item [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 [dict get $flops $clock]]]] {lindex $item 3}]
  set length [expr {int(ceil([llength $ordered] / double([llength $numbers])))}]
  foreach number $numbers {
    set chain [lrange $ordered 0 [expr {$length - 1}]]
    set ordered [lrange $ordered $length end]
    # A chain never ends on a synchronizer's first stage, whose output would then also reach a port.
    if {[string match $synchronizer_first_stage [[lindex $chain end] getName]]} {
      set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
    }
    set net [[[$block findInst u_part3] findITerm "scan_out\[$number\]"] getNet]
    set previous ""
    foreach inst $chain {
      if {$previous ne "" && [dict get $regions $inst] ne [dict get $regions $previous]} {
        set net [scan_lockup $block $previous $net scan_lockup_${number}_[incr lockups($number)]]
      }
      [$inst findITerm SCD] connect $net
      set net [scan_output_net $block $inst]
      set previous $inst
    }
    set buffer [scan_close_chain $block "scan_out\[$number\]" $net]
    $buffer setLocation [[[$block findBTerm "scan_out\[$number\]"] getBBox] xMin] [[$block getCoreArea] yMin]
    puts "scan chain $number: [llength $chain] top flops from $clock"
  }
}

# The test controls reach every scan flop and gate, but repair_design skips a net under case analysis, so they are freed while the nets are buffered.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement

# Buffers that a repair drops over a partition are legalized into the channels, up to 300 um away, so timing is repaired twice from legal places.
foreach round {1 2} {
  estimate_parasitics -placement
  repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,clone,split"
  detailed_placement
}

# Repair can string dozens of single-fanout rebuffer cells along one path and
# then fail on it, so such chains are removed and the path is repaired again
# by sizing alone.
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [[$pin getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [[$load getInst] getName]
      }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]]} {
      lappend chained [$inst getName]
    }
  }
}
puts "rebuffer chains hold [llength $chained] cells"
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -sequence "unbuffer,sizeup,swap"
  detailed_placement
}

# timing repair can leave an SRAM pin above its 0.6 ns slew limit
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

# The top's own utilization counts its cells against the rows left beside the partitions and outside the SRAM halos.
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set row_area [expr {$row_area + [[$row getBBox] dx] * double([[$row getBBox] dy])}]
}
set summary [open $reports/place_summary.txt w]
puts $summary [format "worst setup slack, slow: %.3f ns" [sta::worst_slack -corner slow -max]]
puts $summary [format "total negative setup slack, slow: %.3f ns" [sta::total_negative_slack -corner slow -max]]
puts $summary [format "worst hold slack, fast: %.3f ns" [sta::worst_slack -corner fast -min]]
puts $summary [format "standard cells: %d, %.0f um2 in %.0f um2 of rows, %.1f%%" $cells \
  [expr {$cell_area / [$block getDbUnitsPerMicron] ** 2}] [expr {$row_area / [$block getDbUnitsPerMicron] ** 2}] \
  [expr {100 * $cell_area / $row_area}]]
close $summary

write_db $out/4_place.odb
write_def $out/4_place.def
