{
  "top": "allier_tile",
  "files": [
    "rtl/allier_pkg.sv",
    "rtl/allier_clock_gate.sv",
    "rtl/allier_chain_buffer.sv",
    "rtl/allier_tile_fwd_buffer.sv",
    "rtl/allier_tile.sv",
    "rtl/allier_tile_combiner.sv",
    "rtl/allier_tile_contexts.sv",
    "rtl/allier_tile_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.3,
      "target_ns": 7.3
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "allier_tile_tb",
    "files": [
      "tb/allier_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=features",
      "+test=stalls",
      "+test=peak"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tile/settings.tcl",
    "sdc": [
      "constraints/allier_tile_func.sdc"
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
