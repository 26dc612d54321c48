{
  "top": "stewartia_pcl",
  "files": [
    "rtl/pcl_pkg.sv",
    "rtl/pcl_clock_gate.sv",
    "rtl/pcl_reset_mux.sv",
    "rtl/pcl_config_master.sv",
    "rtl/pcl_engine.sv",
    "rtl/pcl_header_input.sv",
    "rtl/pcl_hit_counter.sv",
    "rtl/pcl_issue.sv",
    "rtl/pcl_key_crossbar.sv",
    "rtl/pcl_merge.sv",
    "rtl/pcl_pass_through.sv",
    "rtl/pcl_range_match.sv",
    "rtl/pcl_reset_sync.sv",
    "rtl/pcl_ring_node.sv",
    "rtl/pcl_rule_stage.sv",
    "rtl/pcl_sram_256x64.sv",
    "rtl/pcl_sram_512x32.sv",
    "rtl/pcl_sram_512x64.sv",
    "rtl/pcl_trie_stage.sv",
    "rtl/stewartia_pcl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.69,
      "target_ns": 7.69
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pcl_tb",
    "files": [
      "model/pcl_model_pkg.sv",
      "tb/pcl_tb.sv"
    ],
    "inc": [
      "tb",
      "tests/cases"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=prefixes,counters",
      "+test=write_late",
      "+test=config",
      "+test=spacing",
      "+test=reset_counter,reset_short",
      "+test=reset_table",
      "+test=isolation",
      "+test=window_hold",
      "+test=status_window",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pcl_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "pcl_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/stewartia_pcl/config.mk",
    "sdc": [
      "constraints/stewartia_pcl/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_packet_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
