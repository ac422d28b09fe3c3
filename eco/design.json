{
  "top": "bipred_search",
  "files": [
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/sram_128x64.sv",
    "build/eco/src/rtl/stream_slice.sv",
    "build/eco/src/rtl/input_slice.sv",
    "build/eco/src/rtl/output_slice.sv",
    "build/eco/src/rtl/load_unit.sv",
    "build/eco/src/rtl/candidate_unit.sv",
    "build/eco/src/rtl/bank_read.sv",
    "build/eco/src/rtl/satd_lane.sv",
    "build/eco/src/rtl/refine_ctrl.sv",
    "build/eco/src/rtl/ring_node.sv",
    "build/eco/src/rtl/config_sync.sv",
    "build/eco/src/rtl/bipred_search.sv"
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
    "top": "bipred_search_tb",
    "files": [
      "build/eco/src/model/bipred_search_model.sv",
      "build/eco/src/tb/bipred_search_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=crossing",
      "+test=backpressure",
      "+test=ahead_behind",
      "+test=edges",
      "+test=starts",
      "+test=ring",
      "+test=tags"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/bipred_search_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_cycles_per_candidate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
