{
  "top": "dpd_top",
  "files": [
    "build/eco/src/rtl/dpd_pkg.sv",
    "build/eco/src/rtl/dpd_clock_gate.sv",
    "build/eco/src/rtl/dpd_grid.sv",
    "build/eco/src/rtl/dpd_grid_out.sv",
    "build/eco/src/rtl/dpd_line_feeder.sv",
    "build/eco/src/rtl/dpd_pipe_ctrl.sv",
    "build/eco/src/rtl/dpd_solver.sv",
    "build/eco/src/rtl/dpd_splat.sv",
    "build/eco/src/rtl/dpd_sram_2048x39.sv",
    "build/eco/src/rtl/dpd_sram_256x128.sv",
    "build/eco/src/rtl/dpd_stream_in.sv",
    "build/eco/src/rtl/dpd_stream_out.sv",
    "build/eco/src/rtl/dpd_subpixel.sv",
    "build/eco/src/rtl/dpd_tile.sv",
    "build/eco/src/rtl/dpd_tile_best.sv",
    "build/eco/src/rtl/dpd_tile_column_sums.sv",
    "build/eco/src/rtl/dpd_tile_columns.sv",
    "build/eco/src/rtl/dpd_tile_normalize.sv",
    "build/eco/src/rtl/dpd_tile_passthrough.sv",
    "build/eco/src/rtl/dpd_tile_score.sv",
    "build/eco/src/rtl/dpd_tile_variance.sv",
    "build/eco/src/rtl/dpd_tile_window.sv",
    "build/eco/src/rtl/dpd_top.sv"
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
    "top": "dpd_tb",
    "files": [
      "build/eco/src/tb/dpd_tb_passthrough.sv",
      "build/eco/src/tb/dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "defines": {
      "DPD_CASES": "\"build/eco/src/tests/cases\""
    },
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=widths",
      "+test=backpressure +seed=1",
      "+test=reset",
      "+test=malformed",
      "+test=shifts",
      "+test=bases",
      "+test=grid",
      "+test=reset_iters"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/dpd_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_2048x39",
    "dpd_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dpd_top.sdc"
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
