{
  "top": "snare_channel",
  "files": [
    "rtl/snare_pkg.sv",
    "rtl/snare_clock_gate.sv",
    "rtl/snare_sram_512x64.sv",
    "rtl/snare_sram_64x64.sv",
    "rtl/snare_reset_sync.sv",
    "rtl/snare_channel_ctrl.sv",
    "rtl/snare_stream.sv",
    "rtl/snare_builder.sv",
    "rtl/snare_tree.sv",
    "rtl/snare_qualify.sv",
    "rtl/snare_walker_flags.sv",
    "rtl/snare_claim.sv",
    "rtl/snare_walker.sv",
    "rtl/snare_walkers.sv",
    "rtl/snare_leaf_queue.sv",
    "rtl/snare_leaf_scanner.sv",
    "rtl/snare_fetch_mux.sv",
    "rtl/snare_hit_collector.sv",
    "rtl/snare_scanners.sv",
    "rtl/snare_channel.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 7.8125, "target_ns": 7.8125}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": null,
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/snare_channel/config.mk",
    "sdc": ["constraints/snare_channel_func.sdc", "constraints/snare_channel_ports.sdc"]
  },
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
