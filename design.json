{
  "top": "sf_slice",
  "files": [
    "rtl/sf_pkg.sv",
    "rtl/sf_async_fifo.sv",
    "rtl/sf_backinv.sv",
    "rtl/sf_clock_gate.sv",
    "rtl/sf_cluster_port.sv",
    "rtl/sf_config.sv",
    "rtl/sf_ecc_dec.sv",
    "rtl/sf_ecc_enc.sv",
    "rtl/sf_filter_pipe.sv",
    "rtl/sf_ingress.sv",
    "rtl/sf_link.sv",
    "rtl/sf_link_ctrl.sv",
    "rtl/sf_link_rx.sv",
    "rtl/sf_link_tx.sv",
    "rtl/sf_scrub.sv",
    "rtl/sf_slice.sv",
    "rtl/sf_sram_2048x39.sv",
    "rtl/sf_sync.sv",
    "rtl/sf_tracker.sv",
    "rtl/sf_way.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "fclk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "frst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sf_tb",
    "files": [
      "tb/sf_tb_pkg.sv",
      "tb/sf_ref_model.sv",
      "tb/sf_cluster_model.sv",
      "tb/sf_link_model.sv",
      "tb/sf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=idle",
      "+test=reset_clk",
      "+test=reset_fclk",
      "+test=victims",
      "+test=errors",
      "+test=way_disable",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=protocol"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/sf_ref_model.sv",
  "macros": [
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/sf_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}