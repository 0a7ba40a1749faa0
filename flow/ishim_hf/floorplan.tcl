source flow/common/kit.tcl
source flow/ishim_hf/settings.tcl
set out build/$design
set_thread_count $::env(THREADS)

read_kit $sram_masters $corners
read_lef $partition_views/$partition.lef
foreach corner $corners {
  read_liberty -corner $corner $partition_views/${partition}_$corner.lib
}
read_verilog $out/1_synth.v
link_design $design
read_constraints constraints/$design.func.sdc
set db [ord::get_db]
set block [ord::get_db_block]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc on_grid {value pitch} {
  return [expr {$pitch * ceil($value / $pitch - 1e-6)}]
}

# netlist buffers from synthesis
remove_buffers

# scan flops from the start
scan_replace
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin ne "NULL" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    $pin connect $scan_enable
  }
}

# sizes from the views
foreach library [$db getLibs] {
  set found [$library findSite $site]
  if {$found ne "NULL"} {
    set site_width [microns [$found getWidth]]
    set row_height [microns [$found getHeight]]
  }
}
set partition_master [$db findMaster $partition]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set wide_master [$db findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
set narrow_master [$db findMaster RM_IHPSG13_2P_512x16_c2_bm_bist]
set wide_width [microns [$wide_master getWidth]]
set sram_height [microns [$wide_master getHeight]]

# strip
# The centre holds the two lanes' 512x32 side by side, with a halo between them and one at each partition. The core stops one row short of the north and south edges, so that the outer rails and their vias stay inside the die.
set channel [expr {$site_width * floor($partition_channel / $site_width)}]
set centre_width [on_grid [expr {2 * $wide_width + 3 * $sram_halo}] $site_width]
set die_width [expr {4 * $partition_width + 2 * $channel + $centre_width}]
set core_bottom $row_height
set partition_y [expr {$core_bottom + $row_height * round(($south_channel - $core_bottom) / $row_height)}]
set core_top [expr {$core_bottom + [on_grid [expr {$partition_y + $partition_height + $north_band - 2 * $row_height}] $row_height]}]
set die_height [expr {$core_top + $row_height}]
set centre_west [expr {2 * $partition_width + $channel}]
set centre_east [expr {$centre_west + $centre_width}]
set middle [expr {$die_width / 2}]
puts [format "die %.2f x %.2f um, centre %.2f um, channels %.2f um" $die_width $die_height $centre_width $channel]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area [list 0 $core_bottom $die_width $core_top]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# reorder buffer SRAMs
# Each lane's 512x32 lies on the north edge with its pins facing south and its 512x16 on the south channel with its pins facing north, so the lane's logic lies between them. Lane 1 mirrors lane 0.
foreach lane {0 1} pattern $lane_sram_patterns {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match $pattern [$inst getName]]} {
      continue
    }
    if {$master eq $wide_master} {
      set y [expr {$core_top - $sram_height}]
      set orient [lindex {R0 MY} $lane]
    } else {
      set y $partition_y
      set orient [lindex {MX R180} $lane]
    }
    set width [microns [$master getWidth]]
    set x [expr {$lane == 0 ? $centre_west + $sram_halo : $centre_east - $sram_halo - $width}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    set span($lane,[$master getName]) [list $x [expr {$x + $width}]]
  }
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# partitions, west to east
# Rows under the partitions are cut without a halo, because the north band and the channels are narrower than one.
set partition_x [list 0 [expr {$partition_width + $channel}] $centre_east [expr {$centre_east + $partition_width + $channel}]]
foreach index {0 1 2 3} x $partition_x {
  place_macro -macro_name u_part$index -location [list $x $partition_y] -orientation R0 -exact
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "[$inst getName] ([[$inst getMaster] getName]) has no place in the floorplan"
  }
}
cut_rows

# lane pins
# Each matrix lane pin lies straight above the partition pin that it feeds, on the same layer, so the lanes keep their column order across the north band.
suppress_message PPL 70
foreach index {0 1 2 3} {
  set inst [$block findInst u_part$index]
  set origin [lindex [$inst getOrigin] 0]
  foreach iterm [$inst getITerms] {
    set term [$iterm getMTerm]
    if {![regexp {^mx([01])_(.*)$} [$term getName] -> lane field]} {
      continue
    }
    set shape [lindex [[lindex [$term getMPins] 0] getGeometry] 0]
    set x [microns [expr {$origin + ([$shape xMin] + [$shape xMax]) / 2}]]
    place_pin -pin_name mx[expr {2 * $index + $lane}]_$field -layer [[$shape getTechLayer] getName] \
      -location [list $x $die_height] -pin_size [list [microns [$shape getDX]] [microns [$shape getDY]]] \
      -force_to_die_boundary
  }
}

# south pins
# The uplink pins lie under their lane's 512x16, whose read register feeds the uplink skid buffer. Downlink, test and status pins lie between the lanes. The clocks enter at the middle, 20 tracks apart, with the resets kept clear of them.
set narrow [$narrow_master getName]
set clock_x [on_grid $middle $track_pitch_x]
set_io_pin_constraint -region bottom:[join $span(0,$narrow) -] -pin_names [get_ports ul0_*]
set_io_pin_constraint -region bottom:[lindex $span(0,$narrow) 1]-[expr {$clock_x - $sram_halo}] -pin_names [get_ports dl_data*]
set_io_pin_constraint -region bottom:[expr {$clock_x + 10}]-[expr {$clock_x + $sram_halo}] -pin_names [get_ports {rst_core_n rst_bx_n}]
set_io_pin_constraint -region bottom:[expr {$clock_x + $sram_halo}]-[lindex $span(1,$narrow) 0] -pin_names [get_ports {st_* scan_*}]
set_io_pin_constraint -region bottom:[join $span(1,$narrow) -] -pin_names [get_ports ul1_*]
place_pin -pin_name clk_core -layer $pin_layer -location [list $clock_x 0] -pin_size {0.26 1.0} -force_to_die_boundary
place_pin -pin_name clk_bx -layer $pin_layer -location [list [expr {$clock_x - 20 * $track_pitch_x}] 0] -pin_size {0.26 1.0} \
  -force_to_die_boundary
place_pins -hor_layers Metal3 -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks

# regional gates
# The six gates sit in one row beside the clk_core pin, in the order of their names, so the trunk to their clock pins is short and equal.
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $regional_gate_master && [string match $regional_gate_pattern [$inst getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] != 6} {
  error "found [llength $gates] regional gates, expected 6"
}
set gate_row [lindex [$block getRows] 1]
set gate_width [microns [[$db findMaster $regional_gate_master] getWidth]]
set x [on_grid [expr {$middle - 3 * ($gate_width + $site_width)}] $site_width]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  $inst setOrient [$gate_row getOrient]
  $inst setLocation [dbu $x] [lindex [$gate_row getOrigin] 1]
  $inst setPlacementStatus FIRM
  set x [expr {$x + $gate_width + $site_width}]
}

# ungated logic
# Registers clocked straight from clk_core or clk_bx (reset synchronizers, crossing counter, downlink, configuration and gate enables) stay at the south centre, where the seventh leg of each clock ends.
set region [odb::dbRegion_create $block ungated]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [dbu [expr {[lindex $span(0,$narrow) 1] + $sram_halo}]] 0 \
  [dbu [expr {[lindex $span(1,$narrow) 0] - $sram_halo}]] [dbu $ungated_region_height]
set group [odb::dbGroup_create $region ungated]
foreach port {clk_core clk_bx} {
  foreach iterm [[$block findNet $port] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && ![$inst isFixed]} {
      $group addInst $inst
    }
  }
}
puts "ungated registers at the south centre: [llength [$group getInsts]]"

write_db $out/2_floorplan.odb
