{
  "top": "sf_slice",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "fclk", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "frst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "sf_tb",
    "files": [],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "tb/sf_ref_model.sv",
  "macros": ["fakeram7_2048x39"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/sf_slice_func.sdc"]},
  "goal": {"figure": "bench_requests_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
