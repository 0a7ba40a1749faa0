{
  "top": "ishim_hf",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_1p_512x64.sv",
    "rtl/common/sram_1p_512x16.sv",
    "rtl/common/sram_1p_256x16.sv",
    "rtl/partition/lane_input.sv",
    "rtl/partition/hit_fifo.sv",
    "rtl/partition/config_decoder.sv",
    "rtl/partition/partition_registers.sv",
    "rtl/partition/table_memories.sv",
    "rtl/partition/prefix_adder.sv",
    "rtl/partition/delay_tracker.sv",
    "rtl/partition/reciprocal_divider.sv",
    "rtl/partition/multiplier_16x16.sv",
    "rtl/partition/time_result.sv",
    "rtl/partition/hit_pipeline.sv",
    "rtl/partition/output_buffer.sv",
    "rtl/partition/progress_monitor.sv",
    "rtl/partition/crossing_copy.sv",
    "rtl/partition/lane_tag_map.sv",
    "rtl/partition/hit_partition.sv",
    "rtl/common/regional_clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_2p_512x32.sv",
    "rtl/common/sram_2p_512x16.sv",
    "rtl/top/reset_control.sv",
    "rtl/top/clock_control.sv",
    "rtl/top/downlink_receiver.sv",
    "rtl/top/crossing_counter.sv",
    "rtl/top/status_reply.sv",
    "rtl/top/merge_input.sv",
    "rtl/top/progress_tracker.sv",
    "rtl/top/reorder_control.sv",
    "rtl/top/uplink_buffer.sv",
    "rtl/top/drop_counter.sv",
    "rtl/top/uplink_lane.sv",
    "rtl/top/ishim_hf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_bx",
      "period_ns": 24.999,
      "target_ns": 24.999
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_bx_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ishim_hf_tb",
    "files": [
      "model/hit_model_pkg.sv",
      "model/uplink_model_pkg.sv",
      "tb/ishim_hf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=uneven,settle_deadlock",
      "+test=burst,wrap",
      "+test=backpressure,uplink_stall",
      "+test=reset_core,reset_traffic",
      "+test=reset_bx",
      "+test=late_train,config",
      "+test=bc0_burst,bc0_hold,bc0",
      "+test=sparse,last_row,latency",
      "+test=close,load_limit",
      "+test=gap,long_stall,long_wait,long_reset_wait,orbit_stall"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/uplink_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "hit_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ishim_hf/settings.tcl",
    "sdc": [
      "constraints/ishim_hf.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_uplink_hits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
