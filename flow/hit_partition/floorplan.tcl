source flow/common/kit.tcl
source flow/hit_partition/settings.tcl
set out build/$design
set_thread_count $::env(THREADS)

read_kit $sram_masters $corners
read_verilog $out/1_synth.v
link_design $design
read_constraints constraints/$design.func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# south pins, grouped by interface from the clocks and wake outwards
set south_pins {wake clk_core clk_bx rst_core_n rst_bx_n bc0 sequence_wrap scan_en scan_mode cfg_valid}
foreach bus {cfg_data cfg_rdata} {
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend south_pins "$bus\[$bit\]"
  }
}
lappend south_pins out_oldest_valid
for {set bit 0} {$bit < 12} {incr bit} {
  lappend south_pins "out_oldest\[$bit\]"
}
lappend south_pins out_ready out_valid out_late
for {set bit 0} {$bit < 48} {incr bit} {
  lappend south_pins "out_data\[$bit\]"
}
for {set bit 0} {$bit < 13} {incr bit} {
  lappend south_pins "out_crossing\[$bit\]"
}
foreach bus {scan_in scan_out} {
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend south_pins "$bus\[$bit\]"
  }
}

# core from the cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The core keeps release 1.1's size, so that the outline stays. It must still
# hold the south row below.
lassign $core_size core_width core_height

# The south row needs both SRAMs and a gap that holds the south pins and
# clears the halos.
set south_row [expr {max(2 * $macro_halo + $south_gap_min, [llength $south_pins] * $south_pin_pitch)}]
foreach master [list $offset_master $walk_master] {
  set south_row [expr {$south_row + [[[ord::get_db] findMaster $master] getWidth] / double($dbu)}]
}
if {$core_width < $south_row} {
  error "the south row needs $south_row um, the core is $core_width um wide"
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.3f" $cell_area $macro_area $core_width $core_height \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# macros
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$core_margin_x + $core_width}]
set core_top [expr {$core_margin_y + $core_height}]

set offset_sram [instances_of $offset_master]
set walk_sram [instances_of $walk_master]
set bin_tables [instances_of $bin_table_master]
if {[llength $offset_sram] != 1 || [llength $walk_sram] != 1 || [llength $bin_tables] != 2} {
  error "expected one offset SRAM, one walk SRAM and two bin tables"
}

proc snap {value pitch {origin 0.0}} {
  return [expr {$origin + $pitch * floor(($value - $origin) / $pitch + 1e-6)}]
}

proc width_of {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc height_of {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# Offset and walk SRAMs sit in the south corners, mirrored so that their pins
# face north towards the datapath.
place_macro -exact -macro_name [$offset_sram getName] -orientation MX \
  -location [list $core_left $core_bottom]
set walk_left [snap [expr {$core_right - [width_of $walk_sram]}] $track_pitch_x]
place_macro -exact -macro_name [$walk_sram getName] -orientation MX \
  -location [list $walk_left $core_bottom]

# bin tables below the north band, pins south
set bin_width [width_of [lindex $bin_tables 0]]
set bin_height [height_of [lindex $bin_tables 0]]
set bin_left [snap [expr {($core_left + $core_right - 2 * $bin_width - $bin_table_gap) / 2}] $track_pitch_x]
set bin_bottom [snap [expr {$core_top - $north_band - $bin_height}] $row_height $core_bottom]
foreach inst $bin_tables {
  place_macro -exact -macro_name [$inst getName] -orientation R0 -location [list $bin_left $bin_bottom]
  set bin_left [snap [expr {$bin_left + $bin_width + $bin_table_gap}] $track_pitch_x]
}

# IHP needs no tap cells, so rows are only cut round the macros.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# lane pins north in column order
suppress_message PPL 70
set pin_size {0.26 1.0}
set lane_width [expr {$core_width / 2}]
foreach lane {0 1} {
  set names {}
  for {set bit 0} {$bit < 48} {incr bit} {
    lappend names "mx${lane}_data\[$bit\]"
  }
  lappend names mx${lane}_valid mx${lane}_ready
  set pitch [expr {$lane_width / [llength $names]}]
  set x [expr {$core_left + $lane * $lane_width + $pitch / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer $lane_pin_layer -pin_size $pin_size -force_to_die_boundary \
      -location [list [snap $x $track_pitch_x] $die_height]
    set x [expr {$x + $pitch}]
  }
}

# The south pins sit in the gap between the two south SRAMs.
set gap_left [expr {$core_left + [width_of $offset_sram]}]
set gap_right $walk_left
set row_length [expr {[llength $south_pins] * $south_pin_pitch}]
if {$row_length > $gap_right - $gap_left} {
  error "[llength $south_pins] south pins need $row_length um, the gap is [expr {$gap_right - $gap_left}] um"
}
set x [expr {($gap_left + $gap_right - $row_length + $south_pin_pitch) / 2}]
foreach name $south_pins {
  place_pin -pin_name $name -layer $south_pin_layer -pin_size $pin_size -force_to_die_boundary \
    -location [list [snap $x $track_pitch_x] 0]
  set x [expr {$x + $south_pin_pitch}]
}
set unplaced [lmap term [$block getBTerms] {expr {[$term getFirstPinPlacementStatus] eq "NONE" ? [$term getName] : [continue]}}]
if {[llength $unplaced]} {
  error "pins without a place: $unplaced"
}

# Only the south pin buffers, the wake copies and their gates may use the gap
# between the south SRAMs. The group is filled once the port buffers exist.
set gap_top [expr {$core_bottom + [height_of $offset_sram]}]
set region [odb::dbRegion_create $block south_gap]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round(($gap_left + $macro_halo) * $dbu)}] [expr {round($core_bottom * $dbu)}] \
  [expr {round(($gap_right - $macro_halo) * $dbu)}] [expr {round($gap_top * $dbu)}]
odb::dbGroup_create $region south_gap

# The lane input registers, the FIFO entries and their entry gates fill the
# north band beside the lane pins. Without the fence the placer spread the
# entries over the west of the core, where the core tree grew sparse and hung
# port registers on a branch 750 um away.
set region [odb::dbRegion_create $block north_band]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($core_left * $dbu)}] [expr {round(($core_top - $north_band) * $dbu)}] \
  [expr {round($core_right * $dbu)}] [expr {round($core_top * $dbu)}]
odb::dbGroup_create $region north_band

write_db $out/2_floorplan.odb
