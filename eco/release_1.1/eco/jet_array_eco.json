{
  "top": "jet_array",
  "files": [
    "build/eco/src/rtl/jet_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/crossing_tracker.sv",
    "build/eco/src/rtl/tile_column_sums.sv",
    "build/eco/src/rtl/tile_control.sv",
    "build/eco/src/rtl/tile_cuts.sv",
    "build/eco/src/rtl/tile_list_merge.sv",
    "build/eco/src/rtl/tile_local_sort.sv",
    "build/eco/src/rtl/tile_stream_forward.sv",
    "build/eco/src/rtl/tile_top_four.sv",
    "build/eco/src/rtl/tile_window_sums.sv",
    "build/eco/src/rtl/jet_tile.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/top_capture_buffer.sv",
    "build/eco/src/rtl/top_config_transfer.sv",
    "build/eco/src/rtl/top_edge_halo.sv",
    "build/eco/src/rtl/top_readout.sv",
    "build/eco/src/rtl/top_register_block.sv",
    "build/eco/src/rtl/top_row_merge.sv",
    "build/eco/src/rtl/top_slot_timer.sv",
    "build/eco/src/rtl/top_status.sv",
    "build/eco/src/rtl/jet_array.sv"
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
      "build/eco/src/tb/jet_tb_pkg.sv",
      "build/eco/src/tb/jet_array_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases/array_config.hex",
      "build/eco/src/tests/cases/array_stimulus.hex",
      "build/eco/src/tests/cases/array_expected.hex",
      "build/eco/src/tests/cases/array_expected_cycles.hex"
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
  "model": "build/eco/src/model/jet_model.py",
  "macros": [
    "fakeram_256x64",
    "jet_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco/synth.mk",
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