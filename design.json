{
  "top": "lz4_append_engine",
  "files": [
    "rtl/apb_bridge.sv",
    "rtl/apb_slave.sv",
    "rtl/clock_gate.sv",
    "rtl/copy_assembler.sv",
    "rtl/copy_engine.sv",
    "rtl/copy_lane_control.sv",
    "rtl/copy_literal_align.sv",
    "rtl/copy_planner.sv",
    "rtl/copy_source_select.sv",
    "rtl/engine_control.sv",
    "rtl/hash_bank.sv",
    "rtl/hash_lane.sv",
    "rtl/hash_table.sv",
    "rtl/history_window.sv",
    "rtl/lz4_append_engine.sv",
    "rtl/match_finder.sv",
    "rtl/match_new_buffer.sv",
    "rtl/match_record_queue.sv",
    "rtl/match_verify.sv",
    "rtl/rehash_unit.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_cell.sv",
    "rtl/token_command_queue.sv",
    "rtl/token_commit.sv",
    "rtl/token_extract.sv",
    "rtl/token_input.sv",
    "rtl/token_literal_queue.sv",
    "rtl/token_parser.sv",
    "rtl/token_predecode.sv",
    "rtl/token_ring.sv",
    "rtl/token_rotate.sv",
    "rtl/token_scan.sv",
    "rtl/window_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lz4_append_engine_tb",
    "files": [
      "tb/lz4_bench_pkg.sv",
      "tb/axis_source.sv",
      "tb/lz4_append_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rehash_random",
      "+test=alternating",
      "+test=lengths",
      "+test=reach",
      "+test=errors",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+11",
      "+test=offsets",
      "+test=registers",
      "+test=backpressure",
      "+test=mix +seed=3 +period_ns=1.37",
      "+test=mix +seed=7 +verilator+rand+reset+2 +verilator+seed+1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lz4_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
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