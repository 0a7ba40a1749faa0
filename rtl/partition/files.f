rtl/common/clock_gate.sv
rtl/common/sram_1p_512x64.sv
rtl/common/sram_1p_512x16.sv
rtl/common/sram_1p_256x16.sv
rtl/partition/lane_input.sv
rtl/partition/hit_fifo.sv
rtl/partition/config_decoder.sv
rtl/partition/partition_registers.sv
rtl/partition/table_memories.sv
rtl/partition/prefix_adder.sv
rtl/partition/delay_tracker.sv
rtl/partition/reciprocal_divider.sv
rtl/partition/multiplier_16x16.sv
rtl/partition/time_result.sv
rtl/partition/hit_pipeline.sv
rtl/partition/output_buffer.sv
rtl/partition/progress_monitor.sv
rtl/partition/crossing_copy.sv
rtl/partition/lane_tag_map.sv
rtl/partition/hit_partition.sv
