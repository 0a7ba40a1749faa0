source flow/common/kit.tcl
source flow/hit_partition/settings.tcl
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "spef"}]
# The routed and finished views are timed as sign-off times them
# (flow/common/timing_corners.tcl). The early views serve the top's stages
# up to routing, which read the kit's Liberty like the partition's own.
if {$parasitics ne "estimate"} {
  source flow/common/timing_corners.tcl
}
set corner $::env(CORNER)
set suffix [dict get {slow slow typical typ fast fast} $corner]
# The views of one stage go to a folder of their own (VIEWS): the top's early
# stages read those of the tree, its ECO those of the routed block, and
# everything after it the finished block's.
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/hit_partition/abstract"}]
file mkdir $views
set_thread_count $::env(THREADS)

read_db $::env(ABSTRACT_SOURCE)
read_liberty [cell_liberty $corner]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      read_liberty [sram_liberty [$master getName] $corner]
    }
  }
}

# write_timing_model adds an input's driving cell to every arc, clock pins included, so the views are written from a copy of the constraints without set_driving_cell.
set file [open constraints/hit_partition.func.sdc]
set constraints [read $file]
close $file
regsub -all -line {^\s*set_driving_cell\M.*$} $constraints {} constraints
set file [open $views/hit_partition_$suffix.sdc w]
puts -nonewline $file $constraints
close $file

# Port budgets count from the mean leaf arrival of the routed tree, so the
# parasitics are read ahead of the constraints: the finished block's SPEF,
# an extraction of the routed block, or estimates from the placed tree
# (PARASITICS = spef, extract or estimate).
# A SPEF is read at its corner's capacitance (flow/common/timing_corners.tcl).
source $kit_rc
switch $parasitics {
  spef {
    read_spef [corner_spef [file rootname $::env(ABSTRACT_SOURCE)] $corner]
  }
  extract {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    # The timer reads the extraction only through a SPEF: used directly, it
    # gave the wake arc 0.6 ns less than the same block's SPEF.
    write_corner_spefs $views/extracted_$suffix
    read_spef [corner_spef $views/extracted_$suffix $corner]
  }
  estimate {
    set_routing_layers -signal [join $signal_layers -]
    estimate_parasitics -placement
  }
  default {
    error "PARASITICS must be spef, extract or estimate, not $parasitics"
  }
}
set ::clock_tree_built 1
read_constraints $views/hit_partition_$suffix.sdc

# A view whose content did not change keeps its file and date, so that make
# does not run the top's stages that read it again.
proc keep_if_same {path} {
  if {[file exists $path]} {
    set file [open $path r]
    set old [read $file]
    close $file
    set file [open $path.new r]
    set new [read $file]
    close $file
    if {$old eq $new} {
      file delete $path.new
      puts "abstract: $path unchanged"
      return
    }
  }
  file rename -force $path.new $path
}

write_timing_model -library_name hit_partition_$suffix $views/hit_partition_$suffix.lib.new
keep_if_same $views/hit_partition_$suffix.lib
# write_abstract_lef -bloat_occupied_layers covers each occupied layer with
# the bounding box of all the block's shapes, and that box follows the routed
# wires (its west edge stood at 0.335 um in p03 and at 4.8 um in p05), so
# every partition route changed the top's view. Each obstruction is written
# as the die outline instead, which the floorplan alone sets; the pins, at
# the die's edges, lay inside the bounding box before too.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/hit_partition.lef.new
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set outline [format "RECT %g %g %g %g ;" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  set file [open $views/hit_partition.lef.new]
  set lines [split [read $file] "\n"]
  close $file
  set in_obs 0
  set rects 0
  set written {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^(\s*)RECT\s} $line -> indent]} {
      set line "$indent$outline"
      incr rects
    }
    lappend written $line
  }
  if {$rects == 0} {
    error "no obstruction found in $views/hit_partition.lef.new"
  }
  set file [open $views/hit_partition.lef.new w]
  puts -nonewline $file [join $written "\n"]
  close $file
  keep_if_same $views/hit_partition.lef
  puts "abstract: $rects obstructions set to the die outline"
}
