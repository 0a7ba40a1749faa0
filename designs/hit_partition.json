{
  "top": "hit_partition",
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
    "rtl/partition/hit_partition.sv"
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
    "top": "hit_partition_tb",
    "files": [
      "model/hit_model_pkg.sv",
      "tb/hit_partition_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=reset_core",
      "+test=reset_bx",
      "+test=config",
      "+test=tracker",
      "+test=nostrobe",
      "+test=skew,long_wait",
      "+test=backpressure,output_stall",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=bc0,late_progress,crossing_field"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hit_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/hit_partition/settings.tcl",
    "sdc": [
      "constraints/hit_partition.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_partition_hits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
