{
  "top": "dpd_top",
  "files": [
    "rtl/dpd_pkg.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_grid.sv",
    "rtl/dpd_grid_out.sv",
    "rtl/dpd_line_feeder.sv",
    "rtl/dpd_pipe_ctrl.sv",
    "rtl/dpd_solver.sv",
    "rtl/dpd_splat.sv",
    "rtl/dpd_sram_2048x39.sv",
    "rtl/dpd_sram_256x128.sv",
    "rtl/dpd_stream_in.sv",
    "rtl/dpd_stream_out.sv",
    "rtl/dpd_subpixel.sv",
    "rtl/dpd_tile.sv",
    "rtl/dpd_tile_best.sv",
    "rtl/dpd_tile_column_sums.sv",
    "rtl/dpd_tile_columns.sv",
    "rtl/dpd_tile_normalize.sv",
    "rtl/dpd_tile_passthrough.sv",
    "rtl/dpd_tile_score.sv",
    "rtl/dpd_tile_variance.sv",
    "rtl/dpd_tile_window.sv",
    "rtl/dpd_top.sv"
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
      "tb/dpd_tb_passthrough.sv",
      "tb/dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=widths",
      "+test=backpressure +seed=1",
      "+test=reset",
      "+test=malformed",
      "+test=shifts",
      "+test=bases",
      "+test=grid"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpd_model.py",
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