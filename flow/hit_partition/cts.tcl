source flow/common/kit.tcl
source flow/hit_partition/settings.tcl
set out build/$design
set reports $out/reports
set_thread_count $::env(THREADS)

read_db $out/4_place.odb
read_libraries $sram_masters $corners
read_constraints constraints/$design.func.sdc
source $kit_rc
set_routing_layers -signal [join $signal_layers -]
set_dont_use $repair_dont_use
set_max_transition $max_slew [current_design]

proc slack_summary {path mode {label ""}} {
  set summary [open $path $mode]
  puts $summary [format "${label}worst setup slack, slow: %.3f ns" [sta::worst_slack -corner slow -max]]
  puts $summary [format "${label}total negative setup slack, slow: %.3f ns" [sta::total_negative_slack -corner slow -max]]
  puts $summary [format "${label}worst hold slack, fast: %.3f ns" [sta::worst_slack -corner fast -min]]
  puts $summary [format "${label}worst hold slack, slow: %.3f ns" [sta::worst_slack -corner slow -min]]
  close $summary
}

# The builder stops on its dummy inverter loads in this kit (CTS-0118), so
# none are used. The FIFO entry gates become branch points of the bx tree,
# each with a subtree of its own.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers -root_buf $cts_root_buffer -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
repair_clock_nets -max_wire_length $clock_wire_limit

# The builder leaves the ungated registers of each clock ahead of the FIFO
# entries, whose subtrees start behind their gates. With the entries in the
# north band the ungated registers of both clocks read 1.56 to 1.73 ns and
# the entries 1.9 to 2.38 ns, so buffers at the roots of the register trees
# bring both clocks' registers up to the entries.
set clock_root_delays {clk_bx_regs 5 clk_core_regs 4}
foreach {net count} $clock_root_delays {
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $cts_root_buffer -net $net -buffer_name ${net}_delay
  }
}

# The builder balances the SRAMs' tree against the register tree before the
# buffers above, so the four SRAM clock pins arrived 1.23 to 1.52 ns after
# the partition's pin against 1.84 to 2.00 ns for the registers, and the core
# skew over both levels counted with them read 1.078 ns. The net that feeds
# every SRAM clock pin and nothing else gets delay buffers of its own.
set block [ord::get_db_block]
set macro_chains {}
foreach pin [all_registers -clock_pins] {
  set term [sta::sta_to_db_pin $pin]
  if {$term eq "NULL" || ![[[$term getInst] getMaster] isBlock]} {
    continue
  }
  set chain {}
  set net [$term getNet]
  while {$net ne "NULL"} {
    lappend chain [$net getName]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
      break
    }
    set net "NULL"
    foreach other [$driver getITerms] {
      if {[$other isInputSignal]} {
        set net [$other getNet]
      }
    }
  }
  lappend macro_chains $chain
}
set macro_root ""
foreach name [lindex $macro_chains 0] {
  set shared 1
  foreach chain $macro_chains {
    if {[lsearch -exact $chain $name] < 0} {
      set shared 0
    }
  }
  set sinks 0
  foreach pin [[$block findNet $name] getITerms] {
    if {[$pin isInputSignal] && ![string match sg13g2_buf* [[[$pin getInst] getMaster] getName]] && ![[[$pin getInst] getMaster] isBlock]} {
      incr sinks
    }
  }
  if {$shared && $sinks == 0} {
    set macro_root $name
    break
  }
}
if {$macro_root eq "" || [llength $macro_chains] != 4} {
  error "no clock net feeds the four SRAM clock pins alone ([llength $macro_chains] pins found)"
}
puts "SRAM tree root: $macro_root"
for {set index 0} {$index < $sram_clock_delays} {incr index} {
  insert_buffer -buffer_cell $cts_root_buffer -net $macro_root -buffer_name sram_clock_delay
}
# The bin tables hang nearer that root than the offset and walk SRAMs and
# then still arrived 0.12 and 0.25 ns ahead of them, so each also gets
# buffers on the net of its own clock pin.
foreach pin [all_registers -clock_pins] {
  set term [sta::sta_to_db_pin $pin]
  if {$term eq "NULL" || ![[[$term getInst] getMaster] isBlock]} {
    continue
  }
  set master [[[$term getInst] getMaster] getName]
  if {![dict exists $sram_leaf_delays $master]} {
    continue
  }
  for {set index 0} {$index < [dict get $sram_leaf_delays $master]} {incr index} {
    insert_buffer -buffer_cell $cts_root_buffer -load_pins [list $pin] -buffer_name sram_leaf_delay
  }
}
detailed_placement

# Port budgets count from the mean leaf arrival, so the constraints are read
# again once the tree exists.
set ::clock_tree_built 1
read_constraints constraints/$design.func.sdc
estimate_parasitics -placement
slack_summary $reports/cts_summary.txt w "before repair, "

# timing repair at both corners
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
# Buffering is left out of this repair: in r28 it isolated the same loads nine
# times over and left nine sg13g2_buf_2 in series on the tracker's length
# compare, about 1 ns, which became the worst path after global route.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone"
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
check_constraints
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/cts_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 3 > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_clock_latency -scenes slow -digits 3 > $reports/cts_latency.txt
report_clock_latency -scenes fast -digits 3 >> $reports/cts_latency.txt
slack_summary $reports/cts_summary.txt a
report_design_area >> $reports/cts_summary.txt

write_db $out/5_cts.odb
