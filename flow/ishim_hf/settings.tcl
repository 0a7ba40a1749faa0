set design ishim_hf
set partition hit_partition
# The partition's views: the finished block's, unless a stage is given those
# of an earlier partition stage (PARTITION_VIEWS, set by the make rules).
set partition_views build/hit_partition/abstract
if {[info exists ::env(PARTITION_VIEWS)]} {
  set partition_views $::env(PARTITION_VIEWS)
}
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}
set partition_sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set corners {slow fast}
# Repair put sg13g2_buf_1 fanout buffers on the lanes' long nets, at 0.5 to
# 0.8 ns each in t03, so the weakest buffer is left out.
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}

# synthesis
set abc_period_ps 8333
set abc_driver sg13g2_buf_4
set abc_load_ff 20
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set netlist_buffer {sg13g2_buf_1 A X}

# floorplan
set site CoreSite
set north_band 20.0
set south_channel 110.0
set partition_channel 40.0
set sram_halo 40.0
set lane_sram_patterns {*lane0* *lane1*}
set regional_gate_master sg13g2_slgcp_1
set regional_gate_pattern *clock_control*
set ungated_region_height 220.0
set pin_layer Metal2
set track_pitch_x 0.48
set track_pitch_y 0.42

# power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set strap_spacing 2.0
set sram_strap_layer Metal5
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_offset 6.0

# placement
# The top's logic fits the centre only when packed above the usual density.
# At 0.55 the lanes' merge logic spilled into the south channel at the
# centre's mouths, where it overflowed the global route (r29).
set place_density 0.72
set scan_chains {clk_core {0 1 2 3 4 5} clk_bx {6 7}}
set scan_band 40.0
set synchronizer_first_stage {*_sync.stage_q\[0\]_reg}
set signal_layers {Metal2 Metal5}

# clock tree
set max_slew 0.6
set trunk_buffer sg13g2_buf_16
set trunk_row_y 3.78
set leg_spacing 10.0
set branch_buffer sg13g2_buf_8
set branch_segment 300.0
array set branch_y {core 50.0 bx 75.0}
# pad cells with their nominal delays at the slow corner
set pad_cells {sg13g2_dlygate4sd3_1 0.58 sg13g2_buf_2 0.10}
set pad_tolerance 0.02
# The top's registers are held this far after the partition clock pins. The
# partition's registers lie 1.86 to 2.03 ns (core) and 1.86 to 2.39 ns (bx)
# after its pins at its clock tree stage, so the window lies inside both. It
# is kept narrow, because the port budgets count from the mean register and a
# window of 0.35 ns cost the uplink ready input a 0.65 ns hold cell.
set leaf_window {1.92 2.07}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
# The builder skips a net that one of its own buffers drives, so the buffer
# of the trunk, branches and leg roots is kept out of its list.
set cts_buffers {sg13g2_buf_4 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set clock_wire_limit 300
set setup_margin 0.05
set hold_margin 0.1

# routing
# The partition's 0.65 and 0.5 on Metal2 and Metal3 overflowed the 40 um gaps
# between the lanes' 512x16 and the partitions, where the partition streams
# turn north into the centre. With 0.3 on both, release 1.2's tree database
# needed 33 extra rounds and detoured the lanes' nets (-7.93 ns).
set layer_adjustments {Metal2 0.2 Metal3 0.15 Metal4 0.15 Metal5 0.15}
set antenna_diode {sg13g2_antennanp A}
set antenna_ratio_margin 20
# passes of hold repair in the route stage, none: the ECO repairs hold (route.tcl)
set route_hold_passes 0
set antenna_iterations 5
# Detailed routing takes twelve threads in the route, ECO and finish stages
# (eco.tcl and finish.tcl set route_threads to post_route_threads). The
# route stage's detailed route starts about when the partition's layout
# ends; the ECO and finish may run beside the partition's sign-off on six
# cores.
set route_threads 12
set post_route_threads 12

# finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
