set design ishim_hf
set partition hit_partition
set partition_views build/hit_partition/abstract
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}
set partition_sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set corners {slow fast}
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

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
set place_density 0.55
set scan_chains {clk_core {0 1 2 3 4 5} clk_bx {6 7}}
set scan_band 40.0
set synchronizer_first_stage {*_sync.stage_q\[0\]_reg}
set signal_layers {Metal2 Metal5}
