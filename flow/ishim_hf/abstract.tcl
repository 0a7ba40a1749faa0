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
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
