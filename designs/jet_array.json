{
  "top": "jet_array",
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
    "rtl/jet_tile.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_256x64.sv",
    "rtl/top_capture_buffer.sv",
    "rtl/top_config_transfer.sv",
    "rtl/top_edge_halo.sv",
    "rtl/top_readout.sv",
    "rtl/top_register_block.sv",
    "rtl/top_row_merge.sv",
    "rtl/top_slot_timer.sv",
    "rtl/top_status.sv",
    "rtl/jet_array.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jet_array_tb",
    "files": [
      "tb/jet_tb_pkg.sv",
      "tb/jet_array_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/array_config.hex",
      "tests/cases/array_stimulus.hex",
      "tests/cases/array_expected.hex",
      "tests/cases/array_expected_cycles.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=random +seed=1",
      "+test=backpressure",
      "+test=capture",
      "+test=registers",
      "+test=config",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_min",
      "+test=lanes",
      "+test=parity"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/jet_model.py",
  "macros": [
    "fakeram_256x64",
    "jet_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth/jet_array.mk",
    "sdc": [
      "constraints/jet_array.sdc"
    ]
  },
  "goal": {
    "figure": "bench_crossing_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}