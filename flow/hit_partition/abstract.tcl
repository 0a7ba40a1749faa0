source flow/common/kit.tcl
set corner $::env(CORNER)
set suffix [dict get {slow slow typical typ fast fast} $corner]
set views build/hit_partition/abstract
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
# extracted parasitics are read ahead of the constraints.
source $kit_rc
read_spef [file rootname $::env(ABSTRACT_SOURCE)].spef
set ::clock_tree_built 1
read_constraints $views/hit_partition_$suffix.sdc

write_timing_model -library_name hit_partition_$suffix $views/hit_partition_$suffix.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/hit_partition.lef
}
