source flow/common/kit.tcl
source flow/hit_partition/settings.tcl
set out build/$design
set_thread_count $::env(THREADS)

read_db $out/2_floorplan.odb
read_libraries $sram_masters $corners

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# cell grid, with the partition's supply pins on the top straps
define_pdn_grid -name core -pins $supply_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $supply_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers [list Metal1 $supply_layer]

# SRAM supply pins run upright on Metal4 and are crossed by Metal5 straps
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  define_pdn_grid -name [$inst getName] -macro -instances [$inst getName] -grid_over_boundary
  add_pdn_stripe -grid [$inst getName] -layer $sram_strap_layer -width $sram_strap_width \
    -pitch $sram_strap_pitch -offset $sram_strap_offset
  add_pdn_connect -grid [$inst getName] -layers [list Metal4 $sram_strap_layer]
  add_pdn_connect -grid [$inst getName] -layers [list $sram_strap_layer $supply_layer]
}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/3_pdn.odb
