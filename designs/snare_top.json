{
  "top": "snare_top",
  "files": [
    "rtl/snare_pkg.sv",
    "rtl/snare_builder.sv",
    "rtl/snare_cdc.sv",
    "rtl/snare_channel.sv",
    "rtl/snare_channel_ctrl.sv",
    "rtl/snare_claim.sv",
    "rtl/snare_clock_gate.sv",
    "rtl/snare_clock_mux.sv",
    "rtl/snare_clock_or.sv",
    "rtl/snare_command.sv",
    "rtl/snare_control.sv",
    "rtl/snare_fetch_arbiter.sv",
    "rtl/snare_fetch_mux.sv",
    "rtl/snare_hit_buffer.sv",
    "rtl/snare_hit_collector.sv",
    "rtl/snare_hit_merger.sv",
    "rtl/snare_leaf_queue.sv",
    "rtl/snare_leaf_scanner.sv",
    "rtl/snare_lockup.sv",
    "rtl/snare_qualify.sv",
    "rtl/snare_reset_sync.sv",
    "rtl/snare_ring.sv",
    "rtl/snare_scanners.sv",
    "rtl/snare_sram_256x32.sv",
    "rtl/snare_sram_512x64.sv",
    "rtl/snare_sram_64x64.sv",
    "rtl/snare_stream.sv",
    "rtl/snare_stream_relay.sv",
    "rtl/snare_sync.sv",
    "rtl/snare_test_ctrl.sv",
    "rtl/snare_top.sv",
    "rtl/snare_tree.sv",
    "rtl/snare_walker.sv",
    "rtl/snare_walker_flags.sv",
    "rtl/snare_walkers.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "snare_tb",
    "files": [
      "tb/snare_bench_pkg.sv",
      "tb/snare_model.sv",
      "tb/snare_memory_model.sv",
      "tb/snare_ring_driver.sv",
      "tb/snare_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=edges +seed=1",
      "+test=record_ends",
      "+test=overlap +seed=3",
      "+test=refused +seed=4",
      "+test=abort_segment +seed=5",
      "+test=core_reset +seed=6",
      "+test=ring_reset +seed=7",
      "+test=backpressure +seed=8",
      "+test=end_words",
      "+test=arm_skew +seed=9",
      "+test=test_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/snare_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "snare_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/snare_top/config.mk",
    "sdc": [
      "constraints/snare_top_func.sdc",
      "constraints/snare_top_ports.sdc"
    ]
  },
  "goal": {
    "figure": "bench_node_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
