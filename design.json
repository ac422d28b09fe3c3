{
  "top": "bipred_search",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/stream_slice.sv",
    "rtl/input_slice.sv",
    "rtl/output_slice.sv",
    "rtl/load_unit.sv",
    "rtl/candidate_unit.sv",
    "rtl/bank_read.sv",
    "rtl/satd_lane.sv",
    "rtl/refine_ctrl.sv",
    "rtl/ring_node.sv",
    "rtl/config_sync.sv",
    "rtl/bipred_search.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "bipred_search_tb",
    "files": ["model/bipred_search_model.sv", "tb/bipred_search_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=resets", "+test=crossing", "+test=reset_config",
                 "+test=backpressure", "+test=ahead_behind", "+test=edges", "+test=starts", "+test=ring",
                 "+test=tags"]
  },
  "spec": "doc/specification.rst",
  "model": "model/bipred_search_model.sv",
  "macros": ["fakeram_256x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_lane_cycles_per_candidate", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
