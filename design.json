{
  "top": "mulberry_ez",
  "files": [
    "rtl/mulberry_pkg.sv",
    "rtl/common/*.sv",
    "rtl/slice/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mulberry_tb",
    "files": [
      "model/mulberry_model.sv",
      "tb/mulberry_tb_pkg.sv",
      "tb/mulberry_tb_l2.sv",
      "tb/mulberry_tb_quad_source.sv",
      "tb/mulberry_tb_shader.sv",
      "tb/mulberry_tb_ring.sv",
      "tb/mulberry_tb_port_rules.sv",
      "tb/mulberry_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=fast_clear",
      "+test=hazard",
      "+test=tiles",
      "+test=load_rate",
      "+test=barrier",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=stalls",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mulberry_model.sv",
  "macros": [
    "mulberry_slice",
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/mulberry_ez.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
