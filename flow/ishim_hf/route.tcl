source flow/common/kit.tcl
source flow/ishim_hf/settings.tcl
set out build/$design
set reports $out/reports
set_thread_count $::env(THREADS)

read_db $out/5_cts.odb
read_libraries $sram_masters $corners
foreach corner $corners {
  read_liberty -corner $corner $partition_views/${partition}_$corner.lib
}
set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc
source $kit_rc
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use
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

# clock rule
# Clock wires take double spacing on Metal4 and Metal5 and the default rule
# below, as in the partition. The rule goes on the tree's ruled nets, which
# are the levels above the leaves, and on the trunk and branches, which are
# built by buffer insertion and carry none. Leaf nets stay on the default
# rule: with the rule on all 1,178 clock nets, setup read -2.26 ns at global
# route against -1.34 ns.
set clock_layers {Metal4 Metal5}
set tech [ord::get_db_tech]
set clock_rule [odb::dbTechNonDefaultRule_create $block clock_spacing]
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] == 0} {
    continue
  }
  set layer_rule [odb::dbTechLayerRule_create $clock_rule $layer]
  $layer_rule setWidth [$layer getWidth]
  set spacing [$layer getSpacing]
  if {[$layer getName] in $clock_layers} {
    set spacing [expr {2 * $spacing}]
  }
  $layer_rule setSpacing $spacing
}
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend clock_nets $net
  }
}

# Each partition clock pin is followed back to its clock port through the
# buffers, pads and regional gate of its branch.
foreach inst [get_cells -filter "ref_name==$partition" *] {
  foreach pin {clk_core clk_bx} {
    set net [[sta::sta_to_db_pin [get_pins [get_full_name $inst]/$pin]] getNet]
    while {$net ne "NULL"} {
      lappend clock_nets $net
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL"} {
        set input [[$driver getInst] findITerm CLK]
      }
      set net [$input getNet]
    }
  }
}
set clock_nets [lsort -unique $clock_nets]
foreach net $clock_nets {
  $net setNonDefaultRule $clock_rule
}
puts "clock rule on [llength $clock_nets] nets"

# Cells that land in the fence of the ungated registers join its group, or
# legalization would push them out of it (as in the tree stage).
proc join_fence {} {
  set block [ord::get_db_block]
  set region [$block findRegion ungated]
  set group [$block findGroup ungated]
  set box [lindex [$region getBoundaries] 0]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $group addInst $inst
    }
  }
}

# regional gates
# A gate moved 215 um north of the bank in t03 and t06 (see the gate diodes
# below for the cause), which made its output late. The gates are locked and
# kept from repair.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $regional_gate_master && [string match $regional_gate_pattern [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
  }
}
# In r34 repair_design stopped with RSZ-3006 where it buffered gate 4's
# enable net in front of its dont_touch GATE pin. Each gate's enable net
# (the GATE pin's, a single load) is kept from this stage's repairs too, and
# freed again after them; its driver may still be sized, and the ECO times
# the enables on the extracted parasitics.
set gate_enable_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $regional_gate_master && [string match $regional_gate_pattern [$inst getName]]} {
    set net [[$inst findITerm GATE] getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
      lappend gate_enable_nets $net
    }
  }
}
puts "regional gate enable nets kept from repair: [llength $gate_enable_nets]"

# partition antennas
# The partition's abstract has no antenna values, so check_antennas can't see a long top wire into or out of it. A diode goes beside every partition input pin, just outside the partition, and beside every cell input that a partition output drives.
set diode_master [[ord::get_db] findMaster [lindex $antenna_diode 0]]
set diodes 0
proc add_diode {net x y {prefix partition_antenna}} {
  set diode [odb::dbInst_create [ord::get_db_block] $::diode_master ${prefix}_$::diodes]
  incr ::diodes
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm [lindex $::antenna_diode 1]] connect $net
  return $diode
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition} {
    continue
  }
  set box [$inst getBBox]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$pin isInputSignal]} {
      set shape [$pin getBBox]
      set y [expr {[$shape yMin] > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] : [$box yMin] - [$diode_master getHeight]}]
      add_diode $net [$shape xMin] $y
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
puts "partition antenna diodes: $diodes"

global_connect
join_fence
# With the 13 crossing pins of each partition the diodes beside the merge
# inputs left six of lane 0's registers without a site within the default
# window in r35 (DPL-0036). A window of 1,500 by 300 um legalised them, with
# a largest move of 306 um.
detailed_placement -max_displacement {1500 300}
check_placement -verbose

# global route, which stops the stage on overflow
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
slack_summary $reports/route_summary.txt w "global route, "

# repair on global route parasitics
# The test controls are freed while the nets are repaired, because repair_design skips a net under case analysis.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
global_route -start_incremental
join_fence
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# Hold is repaired in the ECO, on extracted parasitics, and not here. On
# global route parasitics hold repair legalized the whole top (28,807 cells,
# about 2.5 minutes each time) again and again: 17 times in 40 minutes in
# the release run's second attempt, and 5 times in 35 minutes with one pass
# allowed in its fourth, while the ECO's hold repair of t06, on the SPEF,
# legalized once. route_hold_passes > 0 repairs hold here again.
if {$route_hold_passes > 0} {
  repair_timing -hold -hold_margin $hold_margin -max_passes $route_hold_passes
}
foreach net $gate_enable_nets {
  $net setDoNotTouch 0
}
global_route -start_incremental
# A regional gate's inputs come over long wires. In t06 the router's
# antenna repair put a diode on gate 0's pin after detailed routing; the
# diode belonged to no group and could not stand in the fence of the
# ungated registers, where the gates stand, and the legalizer moved the gate
# itself, though locked, 215 um north to the fence's edge, which made its
# output 0.16 ns later than the other five. Each gate input gets its diode
# here instead, beside the gate and in the fence's group, before the locked
# gates are legalized around. The diodes go in after repair: on the nets
# before repair, repair stopped on RSZ-3006 when it buffered the scan enable
# net in front of a gate's dont_touch SCE pin, and without dont_touch on the
# gates, hold repair put buffers in front of the gate pins that legalization
# pushed out of the fence, pass after pass (17 passes in 40 minutes).
set gate_diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $regional_gate_master || ![string match $regional_gate_pattern [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach pin {GATE SCE} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$block findGroup ungated] addInst [add_diode $net [expr {$x - [$diode_master getWidth]}] $y gate_antenna]
      incr gate_diodes
    }
  }
}
puts "regional gate antenna diodes: $gate_diodes"
join_fence
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt

# antennas
repair_antennas [lindex $antenna_diode 0] -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement -verbose
estimate_parasitics -global_routing
slack_summary $reports/route_summary.txt a "after repair, "
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/route_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/route_hold.txt

# detailed route
set_thread_count $route_threads
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# Diodes that the router's wires still need are added and routed once more.
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  repair_antennas [lindex $antenna_diode 0] -ratio_margin $antenna_ratio_margin
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
}
set_thread_count $::env(THREADS)

global_connect
check_antennas -report_file $reports/route_antennas.txt
if {![design_is_routed]} {
  error "unrouted nets remain"
}
report_design_area >> $reports/route_summary.txt
set summary [open $reports/route_summary.txt a]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $regional_gate_master && [string match $regional_gate_pattern [$inst getName]]} {
    puts $summary "regional gate [$inst getName]: [$inst getPlacementStatus] at [$inst getLocation]"
  }
}
close $summary

write_db $out/6_route.odb
