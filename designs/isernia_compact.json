{
  "top": "isernia",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_128x64.sv",
    "rtl/ring_node.sv",
    "rtl/hasher.sv",
    "rtl/bucket_table.sv",
    "rtl/rebuild.sv",
    "rtl/translate_load.sv",
    "rtl/build_in.sv",
    "rtl/load_path.sv",
    "rtl/probe_in.sv",
    "rtl/probe_window.sv",
    "rtl/result_out.sv",
    "rtl/probe_path.sv",
    "rtl/isernia.sv"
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
      "tb/isernia_tb.sv"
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
  "model": "model/isernia_model.py",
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
