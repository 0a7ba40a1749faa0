set design hit_partition

# kit
set bin_table_master RM_IHPSG13_1P_256x16_c2_bm_bist
set offset_master RM_IHPSG13_1P_512x64_c2_bm_bist
set walk_master RM_IHPSG13_1P_512x16_c2_bm_bist
set sram_masters [list $bin_table_master $offset_master $walk_master]
set corners {slow fast}
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
# Repair in p05 strung sg13g2_buf_1 fanout buffers on the lane tag nets (one
# drove 0.137 pF at 0.861 ns of slew), and those paths missed setup at
# sign-off, so repair uses no sg13g2_buf_1, as at the top. Synthesis keeps it
# as the netlist buffer.
set repair_dont_use [concat $dont_use sg13g2_buf_1]
set site CoreSite
set row_height 3.78

# synthesis
set abc_period_ps 8333
set abc_driver sg13g2_buf_4
set abc_load_ff 20
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set netlist_buffer {sg13g2_buf_1 A X}

# floorplan
set utilization 0.53
set utilization_band {0.50 0.57}
set aspect_ratio [expr {930.0 / 1200.0}]
# Release 1.1's core (um), which the chip has placed. From release 1.2 the
# core keeps this size, and the utilization above only checks the cells
# against it (1.1's came from its cell area at 0.53).
set core_size {1173.12 907.20}
set core_margin_x 4.8
# The core starts on the row grid, two rows up.
set core_margin_y 7.56
# 30 um instead of release 1.1's 40 um gives the partition of the carried
# crossing numbers 31,000 um2 more rows, and its global route still passed the
# SRAM channels in trial p35i; 20 um had failed there.
set macro_halo 30.0
set north_band 270.0
set south_gap_min 60.0
# The channel between the bin tables is exactly two halos wide.
set bin_table_gap 60.0
set lane_pin_layer Metal4
set south_pin_layer Metal4
set south_pin_pitch 0.96
set track_pitch_x 0.48
set track_pitch_y 0.42

# power grid
set supply_layer TopMetal1
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set sram_strap_layer Metal5
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_offset 6.0

# placement
set place_density 0.62
set scan_chains {clk_core {0 1 2 3 4 5} clk_bx {6 7}}
set scan_band 40.0

# clock tree
# The kit's fanout limit of 8 holds on clock nets too, so clusters stay at 8 sinks.
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
# delay buffers ahead of the SRAM clock pins, about 0.1 ns each at the slow corner
set sram_clock_delays 5
set sram_leaf_delays {RM_IHPSG13_1P_256x16_c2_bm_bist 2}
# Sign-off holds clock pins to 150 ps at the typical corner. A leaf net of
# six FIFO flops with a 400 um branch read 155 ps once extracted, so clock
# wires are split beyond 300 um.
set clock_wire_limit 300
set setup_margin 0.05
# The kit allows 2.5 ns of slew on data nets. Long nets behind weak fanout
# buffers then read over 1 ns of slew once extracted, so repair holds them
# to a limit of its own.
set max_slew 0.6
# Extraction read 10% more slew on an SRAM address net and 22% more load on
# an SRAM data output than the estimates, so repair keeps margins (percent)
# on both after the tree and at global route.
set slew_margin 20
set cap_margin 30
# Hold is repaired with 0.1 ns to spare, because routing and extraction
# take back a few tens of ps.
set hold_margin 0.1

# routing
# In p05 the routed block read 0.14 ns more setup slack once extracted than at
# global route (+0.094 against -0.049 ns), sign-off read 0.165 ns less than
# the flow's own extraction (-0.473 against -0.308 ns), and hold at the fast
# corner fell from the margin of 0.1 ns to +0.021 ns. Repair at global route
# therefore keeps 0.15 ns in hand for setup, so that the extracted block meets
# the post-route margins below without a change, and the ECO keeps its wires.
# Hold keeps 0.1 ns: with 0.15 ns the repair of r28 put about 800 delay
# cells into rows about 97% full, the placement after it moved cells by 5.9 um
# on average and up to 172 um (wire length +8%), and setup fell from -0.546
# to -0.941 ns; with 0.1 ns cells moved 0.3 um on average and setup read
# -0.568 ns. The ECO repairs hold again on extracted parasitics.
set route_setup_margin 0.15
set route_hold_margin 0.1
set signal_layers {Metal2 Metal5}
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode {sg13g2_antennanp A}
set antenna_ratio_margin 20
set antenna_iterations 5
# Detailed routing runs on twelve threads, as in p06, which is signed off,
# beside the top's route or ECO on six.
set route_threads 12

# post-route eco
# Repair on extracted parasitics needs only a small hold margin, but keeps
# one because sign-off extracts each corner on its own. Setup keeps the
# 0.165 ns by which sign-off read p05 slower than the flow, rounded up.
# The ECO of p05 buffered 13 nets for the flow's slew limit and read -0.308 ns
# once they were routed (+0.094 ns before), so only sizing repairs setup, as
# at the top.
set eco_setup_margin 0.2
set eco_hold_margin 0.05
set eco_sizing_only 1

# finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
