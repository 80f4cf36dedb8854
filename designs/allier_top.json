{
  "top": "allier_top",
  "files": [
    "rtl/allier_pkg.sv",
    "rtl/allier_axil_slave.sv",
    "rtl/allier_builder.sv",
    "rtl/allier_chain_buffer.sv",
    "rtl/allier_clock_gate.sv",
    "rtl/allier_feature_store.sv",
    "rtl/allier_hub.sv",
    "rtl/allier_hub_bank_arbiter.sv",
    "rtl/allier_hub_port_queue.sv",
    "rtl/allier_regs.sv",
    "rtl/allier_reset_sync.sv",
    "rtl/allier_scheduler.sv",
    "rtl/allier_scheduler_detections.sv",
    "rtl/allier_scheduler_pick.sv",
    "rtl/allier_scheduler_pool.sv",
    "rtl/allier_sram_1p_256x32.sv",
    "rtl/allier_sram_1p_256x64.sv",
    "rtl/allier_sram_2p_256x32.sv",
    "rtl/allier_sync.sv",
    "rtl/allier_tile_fwd_buffer.sv",
    "rtl/allier_tile.sv",
    "rtl/allier_tile_combiner.sv",
    "rtl/allier_tile_contexts.sv",
    "rtl/allier_tile_port.sv",
    "rtl/allier_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.3,
      "target_ns": 7.3
    },
    {
      "port": "cfg_clk",
      "period_ns": 14.6,
      "target_ns": 14.6
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "allier_tb",
    "files": [
      "tb/allier_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_sweep",
      "+test=stripes",
      "+test=holdoff",
      "+test=conflicts",
      "+test=malformed",
      "+test=axil",
      "+test=disable",
      "+test=protocols"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "allier_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/top.mk",
    "sdc": [
      "constraints/allier_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_feat2_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
