source flow/common/kit.tcl
source flow/common/timing_corners.tcl
source flow/ishim_hf/settings.tcl
set corner $::env(CORNER)
set suffix [dict get {slow slow typical typ fast fast} $corner]
set views build/$design/abstract
file mkdir $views
set_thread_count $::env(THREADS)

read_db build/$design/6_final.odb
read_liberty [cell_liberty $corner]
foreach master $sram_masters {
  read_liberty [sram_liberty $master $corner]
}
read_liberty $partition_views/${partition}_$suffix.lib

# write_timing_model adds an input's driving cell to every arc, clock pins included, so the views are written from a copy of the constraints without set_driving_cell.
set file [open constraints/$design.func.sdc]
set constraints [read $file]
close $file
regsub -all -line {^\s*set_driving_cell\M.*$} $constraints {} constraints
set file [open $views/${design}_$suffix.sdc w]
puts -nonewline $file $constraints
close $file

# the SPEF of this corner (flow/common/timing_corners.tcl)
source $kit_rc
read_spef [corner_spef build/$design/6_final $corner]
set ::clock_tree_built 1
read_constraints $views/${design}_$suffix.sdc

write_timing_model -library_name ${design}_$suffix $views/${design}_$suffix.lib

# The clock pins' min and max clock tree paths are the insertion delay from
# the pin to the earliest and latest register, the partitions' own trees
# included (report_clock_latency -include_internal_latency, which adds each
# partition view's own clock tree path). write_timing_model's values did not
# follow them: in r13 the bx pin's max path read 2.293 ns (slow), 1.418 ns
# (typical) and 0.947 ns (fast) rising, the arrival at the partitions' pins,
# and 4.494, 1.480 and 1.894 ns falling, so that the fast view was slower
# than the typical one, while report_clock_latency put the latest bx
# register (sequence_number[7]_reg, at the top) at 2.83 ns rising at the
# typical corner. Each clock pin's four values are therefore written from
# report_clock_latency; a report or a view that does not read as expected
# stops the stage.
proc clock_latency_figures {clock} {
  sta::with_output_to_variable text \
    [list report_clock_latency -clock $clock -include_internal_latency -digits 5]
  set figures {}
  foreach edge {rise fall} {
    set start [string first "$edge -> $edge" $text]
    if {$start < 0} {
      error "report_clock_latency of $clock has no $edge -> $edge section"
    }
    if {![regexp -line -start $start {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $text -> min max]} {
      error "report_clock_latency of $clock: no latency line after $edge -> $edge"
    }
    lappend figures $min $max
  }
  return $figures
}

proc set_clock_tree_paths {path port min_rise max_rise min_fall max_fall} {
  set file [open $path]
  set text [read $file]
  close $file
  set pin [string first "pin(\"$port\")" $text]
  if {$pin < 0} {
    error "$path: no pin $port"
  }
  foreach {kind rise fall} [list min $min_rise $min_fall max $max_rise $max_fall] {
    set arc [string first "timing_type : ${kind}_clock_tree_path;" $text $pin]
    set next [string first "pin(" $text [expr {$pin + 1}]]
    if {$arc < 0 || ($next >= 0 && $arc > $next)} {
      error "$path: pin $port has no ${kind}_clock_tree_path arc"
    }
    foreach {table value} [list cell_rise $rise cell_fall $fall] {
      set start [string first "$table\(scalar\)" $text $arc]
      if {$start < 0 || ![regexp -indices -start $start {values\("([-0-9.eE+]+)"\)} $text -> range]} {
        error "$path: pin $port ${kind}_clock_tree_path has no $table value"
      }
      set text [string replace $text [lindex $range 0] [lindex $range 1] $value]
    }
  }
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

foreach clock [all_clocks] {
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  lassign [clock_latency_figures [get_name $clock]] min_rise max_rise min_fall max_fall
  set_clock_tree_paths $views/${design}_$suffix.lib $port $min_rise $max_rise $min_fall $max_fall
  puts [format "abstract: %s clock tree paths min %s/%s max %s/%s ns (rise/fall)" $port $min_rise $min_fall $max_rise $max_fall]
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
