{
  "top": "dpd_tile",
  "files": [
    "rtl/dpd_pkg.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_tile.sv",
    "rtl/dpd_tile_best.sv",
    "rtl/dpd_tile_column_sums.sv",
    "rtl/dpd_tile_columns.sv",
    "rtl/dpd_tile_normalize.sv",
    "rtl/dpd_tile_passthrough.sv",
    "rtl/dpd_tile_score.sv",
    "rtl/dpd_tile_variance.sv",
    "rtl/dpd_tile_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.741,
      "target_ns": 0.741
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dpd_tile_tb",
    "files": [
      "tb/dpd_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpd_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dpd_tile.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}