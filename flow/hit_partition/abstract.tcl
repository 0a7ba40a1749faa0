source flow/common/kit.tcl
set corner $::env(CORNER)
set suffix [dict get {slow slow typical typ fast fast} $corner]
set source [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "build/hit_partition/4_place.odb"}]
set views build/hit_partition/abstract
file mkdir $views

read_db $source
read_liberty [cell_liberty $corner]
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} {
            read_liberty [sram_liberty [$master getName] $corner]
        }
    }
}

# write_timing_model counts an input's driving cell into every arc, clock pins included, so the views are written from a copy of the constraints without set_driving_cell.
set file [open constraints/hit_partition.func.sdc]
set constraints [read $file]
close $file
regsub -all -line {^\s*set_driving_cell\M.*$} $constraints {} constraints
set file [open $views/hit_partition.$corner.sdc w]
puts -nonewline $file $constraints
close $file
read_sdc $views/hit_partition.$corner.sdc

source $kit_rc
estimate_parasitics -placement

write_timing_model -library_name hit_partition_$suffix $views/hit_partition_$suffix.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/hit_partition.lef
}
