{
  "top": "isernia",
  "files": [
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sync_cell.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sram_256x256.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/sram_256x32.sv",
    "build/eco/src/rtl/sram_128x64.sv",
    "build/eco/src/rtl/ring_node.sv",
    "build/eco/src/rtl/hasher.sv",
    "build/eco/src/rtl/bucket_table.sv",
    "build/eco/src/rtl/rebuild.sv",
    "build/eco/src/rtl/translate_load.sv",
    "build/eco/src/rtl/build_in.sv",
    "build/eco/src/rtl/load_path.sv",
    "build/eco/src/rtl/probe_in.sv",
    "build/eco/src/rtl/probe_window.sv",
    "build/eco/src/rtl/result_out.sv",
    "build/eco/src/rtl/probe_path.sv",
    "build/eco/src/rtl/isernia.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "isernia_tb",
    "files": [
      "build/eco/src/tb/isernia_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hot",
      "+test=latency",
      "+test=backpressure",
      "+test=rebuild",
      "+test=key_midload",
      "+test=two_joins",
      "+test=protocol",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=resets",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/isernia_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/isernia_compact_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_uniform_codes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
