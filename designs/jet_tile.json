{
  "top": "jet_tile",
  "files": [
    "rtl/jet_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/crossing_tracker.sv",
    "rtl/tile_column_sums.sv",
    "rtl/tile_control.sv",
    "rtl/tile_cuts.sv",
    "rtl/tile_list_merge.sv",
    "rtl/tile_local_sort.sv",
    "rtl/tile_stream_forward.sv",
    "rtl/tile_top_four.sv",
    "rtl/tile_window_sums.sv",
    "rtl/jet_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": null,
  "bench": {
    "top": "jet_tile_tb",
    "files": [
      "tb/jet_tb_pkg.sv",
      "tb/jet_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile_config.hex",
      "tests/cases/tile_stimulus.hex",
      "tests/cases/tile_expected.hex",
      "tests/cases/tile_expected_cycles.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=vectors",
      "+test=random +seed=1",
      "+test=merge +seed=2",
      "+test=reset",
      "+test=malformed"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/jet_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth/jet_tile.mk",
    "sdc": [
      "constraints/jet_tile_drive.sdc",
      "constraints/jet_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
