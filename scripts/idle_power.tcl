source flow/common/kit.tcl

# Idle has no hits and no packets, so every clock gate is closed and no data
# net toggles. What remains is the trunk up to the six regional gates, the
# ungated leg and its registers, the bx trees up to the FIFO entry gates, and
# the leakage of every cell.
set corner typical
set top build/ishim_hf
set partition build/hit_partition
set partitions {u_part0 u_part1 u_part2 u_part3}
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}

foreach path [list $top/6_final.v $top/6_final.spef $partition/6_final.v $partition/6_final.spef] {
  if {![file readable $path]} {
    puts "FAIL missing $path"
    exit 1
  }
}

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

# Every clock runs here and no data net toggles. The script that reads this
# report takes out the clock power of the cells behind the closed gates.
set_power_activity -global -activity 0.0 -duty 0.5
set_power_activity -input -activity 0.0 -duty 0.5
set cells [get_cells -hierarchical -filter "ref_name =~ sg13g2_*"]
puts "standard cells: [llength $cells]"
report_power -instances $cells -format json > $::env(OUT)/instances.json
