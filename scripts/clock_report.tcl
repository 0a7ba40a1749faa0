source flow/common/kit.tcl
source flow/common/timing_corners.tcl
source flow/ishim_hf/settings.tcl

# Targets of the specification, in ns, judged at the corner named by CORNER
# (slow by default; one corner a session, since with several loaded a clock's
# latency mixes them). A file named by LIMITS may tighten them.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
if {$corner ni {slow fast}} {
  error "CORNER must be slow or fast, not $corner"
}
set limits [dict create gate_spread 0.150 gate_latency 1.8 insertion 5.1 skew 0.7 crossing_skew 0.7 gated_share 0.90]
if {[info exists ::env(LIMITS)]} {
  source $::env(LIMITS)
}

proc load_design {db spef sdc macros views} {
  read_db $db
  read_libraries $macros $::corner
  foreach view $views {
    read_liberty -corner $::corner $view
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  source $::kit_rc
  # The SPEF named is the nominal one; this corner's scaled copy beside it is
  # read (flow/common/timing_corners.tcl). A tree before routing has neither.
  if {$spef ne "" && [file exists $spef]} {
    set path [corner_spef [file rootname $spef] $::corner]
    if {![file readable $path]} {
      error "missing $path beside $spef"
    }
    read_spef $path
  } else {
    estimate_parasitics -placement
  }

  # a self-test may change the design as read
  if {[info exists ::env(EDIT)]} {
    source $::env(EDIT)
  }
}

proc latency {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Leaves of a clock: the clock pins of its registers and SRAM macros, without
# clock gates and without the partitions, whose leaves are read in a session
# of their own. A macro is a leaf at its clock pin.
proc leaf_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate] || [get_property $cell ref_name] eq $::partition} {
      continue
    }
    lappend pins [get_full_name $pin]
  }
  return $pins
}

proc macro_pins {pins} {
  set macros {}
  foreach pin $pins {
    if {[get_property [get_cells -of_objects [get_pins $pin]] is_memory]} {
      lappend macros $pin
    }
  }
  return $macros
}

proc span {values} {
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# The launch and capture leaves of the worst path to each endpoint of a
# crossing. A partition pin stands for the partition's clock pin of that clock.
proc crossing_pairs {from to} {
  set leaves [dict create]
  foreach clock [list $from $to] {
    foreach pin [leaf_pins $clock] {
      dict set leaves $clock $pin 1
    }
  }
  set pairs {}
  foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1] {
    set pair {}
    foreach side {startpoint endpoint} clock [list $from $to] {
      set pin [get_property $end $side]
      if {[get_property $pin is_port]} {
        break
      }
      set inst [get_full_name [get_cells -of_objects $pin]]
      if {[get_property [get_cells $inst] ref_name] eq $::partition} {
        lappend pair $inst/[dict get {core clk_core bx clk_bx} $clock]
        continue
      }

      # the launch leaf is the clock pin with an arc to the start, the capture leaf the end's clock pin
      if {$side eq "startpoint"} {
        set candidates [lmap edge [get_timing_edges -to $pin] {get_full_name [get_property $edge from_pin]}]
      } else {
        set candidates [list [get_full_name [get_property $end endpoint_clock_pin]]]
      }
      foreach candidate $candidates {
        if {[dict exists $leaves $clock $candidate]} {
          lappend pair $candidate
          break
        }
      }
    }
    if {[llength $pair] == 2} {
      lappend pairs $pair
    }
  }
  return $pairs
}

set failures 0
proc judge {label value limit relation unit} {
  set met [expr "$value $relation $limit"]
  if {!$met} {
    incr ::failures
  }
  puts [format "%-4s %s: %s%s (target %s %s%s)" [expr {$met ? "PASS" : "FAIL"}] $label $value $unit $relation $limit $unit]
}

# partition session
# The partition's leaves are measured in a session of their own and written for the top's session.
if {[info exists ::env(PARTITION_DB)]} {
  set design $partition
  load_design $::env(PARTITION_DB) [expr {[info exists ::env(PARTITION_SPEF)] ? $::env(PARTITION_SPEF) : ""}] \
    constraints/$partition.func.sdc $partition_sram_masters {}
  set leaves [dict create]
  foreach clock {core bx} {
    set pins [leaf_pins $clock]
    set macros [llength [macro_pins $pins]]
    set times [lmap pin $pins {latency $pin}]
    if {![llength $times]} {
      error "no $clock registers in the partition"
    }
    dict set leaves $clock [list {*}[span $times] [expr {[llength $times] - $macros}] $macros]
  }
  foreach {from to} {bx core core bx} {
    set offsets [lmap pair [crossing_pairs $from $to] {expr {[latency [lindex $pair 1]] - [latency [lindex $pair 0]]}}]
    dict set leaves $from-$to [expr {[llength $offsets] ? [span $offsets] : {0 0}}]
  }
  set file [open $::env(LEAVES) w]
  puts $file $leaves
  close $file
  puts "partition leaves: $leaves"
  exit 0
}

# top session
set file [open $::env(LEAVES)]
set inside [read $file]
close $file
load_design $::env(DB) [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}] constraints/$design.func.sdc $sram_masters \
  [list $partition_views/${partition}_$corner.lib]
puts "clock report at the $corner corner"
set block [ord::get_db_block]

# regional gates
set gates [lsort [lmap gate [get_cells -hierarchical $regional_gate_pattern -filter "ref_name==$regional_gate_master"] {get_full_name $gate}]]
if {[llength $gates] != 6} {
  error "found [llength $gates] regional gates, expected 6"
}
set outputs {}
foreach gate $gates {
  set time [latency $gate/GCLK]
  lappend outputs $time
  puts [format "gate %s: clock %.3f ns, output %.3f ns" $gate [latency $gate/CLK] $time]
}
lassign [span $outputs] earliest latest
judge "gate output spread" [format %.3f [expr {$latest - $earliest}]] [dict get $limits gate_spread] <= " ns"
judge "latest gate output from the clock pin" [format %.3f $latest] [dict get $limits gate_latency] <= " ns"

# The registers behind each gate are found by walking its tree through buffers and delay cells.
proc tree_registers {net} {
  set found {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell] || [string match sg13g2_inv_* $cell]} {
      set out [$inst findITerm [expr {[string match sg13g2_inv_* $cell] ? "Y" : "X"}]]
      lappend found {*}[tree_registers [$out getNet]]
    } else {
      lappend found [string map {\\ {}} [$inst getName]/[[$pin getMTerm] getName]]
    }
  }
  return $found
}
set gated {}
set region_of [dict create]
foreach gate $gates {
  set behind [tree_registers [[[$block findInst $gate] findITerm GCLK] getNet]]
  lappend gated {*}$behind
  foreach pin $behind {
    dict set region_of $pin [lindex [split $gate .] 1]
  }
}

# leaves through the hierarchy
set partitions [lsort [lmap inst [get_cells -filter "ref_name==$partition"] {get_full_name $inst}]]
set deepest 0.0
set macro_count 0
foreach clock {core bx} pin {clk_core clk_bx} {
  set top_pins [leaf_pins $clock]
  set top_macros [macro_pins $top_pins]
  set times [lmap leaf $top_pins {latency $leaf}]
  lassign [span $times] low high
  puts [format "%s: %d top registers and %d macro clock pins, %.3f to %.3f ns" $clock \
    [expr {[llength $top_pins] - [llength $top_macros]}] [llength $top_macros] $low $high]
  foreach macro $top_macros {
    puts [format "%s: macro %s %.3f ns" $clock $macro [latency $macro]]
  }
  # insertion to each top region: the registers behind each regional gate
  # and those on the clock's ungated leg
  set regions [dict create]
  foreach leaf $top_pins time $times {
    set key [string map {\\ {}} $leaf]
    dict lappend regions [expr {[dict exists $region_of $key] ? [dict get $region_of $key] : "ungated leg"}] $time
  }
  foreach region [lsort [dict keys $regions]] {
    lassign [span [dict get $regions $region]] region_low region_high
    puts [format "%s: top region %s, %d registers, %.3f to %.3f ns" $clock $region [llength [dict get $regions $region]] \
      $region_low $region_high]
  }
  lassign [dict get $inside $clock] inner_low inner_high count inner_macros
  if {$inner_macros eq ""} {
    error "$::env(LEAVES) holds no macro count; measure the partition again"
  }
  incr macro_count [expr {[llength $top_macros] + [llength $partitions] * $inner_macros}]
  puts [format "%s: each partition %d registers and %d macro clock pins, %.3f to %.3f ns after its pin" $clock $count \
    $inner_macros $inner_low $inner_high]
  foreach inst $partitions {
    set arrival [latency $inst/$pin]
    set arrivals($inst,$clock) $arrival
    set low [expr {min($low, $arrival + $inner_low)}]
    set high [expr {max($high, $arrival + $inner_high)}]
    puts [format "%s: %s pin %.3f ns, leaves %.3f to %.3f ns" $clock $inst $arrival [expr {$arrival + $inner_low}] \
      [expr {$arrival + $inner_high}]]
  }
  set deepest [expr {max($deepest, $high)}]
  judge "$clock skew through the hierarchy" [format %.3f [expr {$high - $low}]] [dict get $limits skew] <= " ns"
  set registers($clock) [lmap leaf $top_pins {if {$leaf in $top_macros} continue; set leaf}]
}
# the SRAMs are leaves too, so a query that finds none has failed
if {!$macro_count} {
  error "no SRAM clock pin among the leaves"
}
judge "insertion at the leaves" [format %.3f $deepest] [dict get $limits insertion] <= " ns"

# crossings
# A partition pin stands for every leaf of its clock inside, and the enable pins of the regional gates are no crossing leaves.
set worst 0.0
foreach {from to} {bx core core bx} {
  foreach pair [crossing_pairs $from $to] {
    set ends {}
    foreach pin $pair clock [list $from $to] {
      set time [latency $pin]
      set inst [file dirname $pin]
      if {$inst in $partitions} {
        lassign [dict get $inside $clock] inner_low inner_high
        lappend ends [list [expr {$time + $inner_low}] [expr {$time + $inner_high}]]
      } else {
        lappend ends [list $time $time]
      }
    }
    lassign $ends launch capture
    set skew [expr {max(abs([lindex $capture 1] - [lindex $launch 0]), abs([lindex $capture 0] - [lindex $launch 1]))}]
    set worst [expr {max($worst, $skew)}]
  }
  lassign [dict get $inside $from-$to] offset_low offset_high
  foreach inst $partitions {
    set shift [expr {$arrivals($inst,$to) - $arrivals($inst,$from)}]
    set worst [expr {max($worst, abs($shift + $offset_low), abs($shift + $offset_high))}]
  }
}
judge "skew at the bx and core crossings" [format %.3f $worst] [dict get $limits crossing_skew] <= " ns"

# gated share of the core registers
set top_gated 0
foreach pin $registers(core) {
  if {[string map {\\ {}} $pin] in $gated} {
    incr top_gated
  }
}
set inner_core [lindex [dict get $inside core] 2]
set all_core [expr {[llength $registers(core)] + [llength $partitions] * $inner_core}]
set gated_core [expr {$top_gated + [llength $partitions] * $inner_core}]
puts [format "core registers behind regional gates: top %d of %d, partitions %d x %d" $top_gated [llength $registers(core)] \
  [llength $partitions] $inner_core]
judge "gated share of core registers" [format %.4f [expr {double($gated_core) / $all_core}]] [dict get $limits gated_share] >= ""

if {$failures} {
  puts "clock report: $failures figures miss their targets"
  exit 1
}
puts "clock report: every figure meets its target"
