source flow/common/kit.tcl
source flow/ishim_hf/settings.tcl
set out build/$design
set mode $::env(MODE)
set_thread_count $::env(THREADS)

read_db $out/4_place.odb
read_libraries $sram_masters $corners
foreach corner $corners {
  read_liberty -corner $corner $partition_views/${partition}_$corner.lib
}
read_constraints constraints/$design.$mode.sdc
source $kit_rc
estimate_parasitics -placement

check_constraints
report_checks -path_delay max -corner slow -group_path_count 3 -digits 3 > $out/reports/constraints_$mode.txt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 >> $out/reports/constraints_$mode.txt
