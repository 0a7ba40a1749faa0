rtl/common/regional_clock_gate.sv
rtl/common/reset_sync.sv
rtl/common/sram_2p_512x32.sv
rtl/common/sram_2p_512x16.sv
rtl/top/reset_control.sv
rtl/top/clock_control.sv
rtl/top/downlink_receiver.sv
rtl/top/crossing_counter.sv
rtl/top/status_reply.sv
rtl/top/merge_input.sv
rtl/top/progress_tracker.sv
rtl/top/reorder_control.sv
rtl/top/uplink_buffer.sv
rtl/top/drop_counter.sv
rtl/top/uplink_lane.sv
rtl/top/ishim_hf.sv
