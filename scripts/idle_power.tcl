source flow/common/kit.tcl
source flow/common/timing_corners.tcl

set corner typical
set top build/ishim_hf
set partition build/hit_partition
set partitions {u_part0 u_part1 u_part2 u_part3}
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
set vcd $::env(VCD)

foreach path [list $top/6_final.v $top/6_final.spef $partition/6_final.v $partition/6_final.spef $vcd] {
  if {![file readable $path]} {
    puts "FAIL missing $path"
    exit 1
  }
}

# flat design at the typical corner
read_liberty [cell_liberty $corner]
foreach master $macros {
  read_liberty [sram_liberty $master $corner]
}
read_verilog $partition/6_final.v
read_verilog $top/6_final.v
link_design ishim_hf
read_spef $top/6_final.spef
foreach instance $partitions {
  read_spef -path $instance $partition/6_final.spef
}
set ::clock_tree_built 1
read_constraints constraints/ishim_hf.func.sdc

# simulated activity
read_vcd -scope dut $vcd
report_activity_annotation

report_power
report_power -format json > $::env(OUT)/power.json
report_activity_annotation -report_unannotated > $::env(OUT)/unannotated.txt
