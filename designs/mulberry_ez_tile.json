{
  "top": "mulberry_ez",
  "files": [
    "build/eco/tile/src/rtl/mulberry_pkg.sv",
    "build/eco/tile/src/rtl/common/*.sv",
    "build/eco/tile/src/rtl/slice/*.sv",
    "build/eco/tile/src/rtl/top/*.sv"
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
      "build/eco/tile/src/model/mulberry_model.sv",
      "build/eco/tile/src/tb/mulberry_tb_pkg.sv",
      "build/eco/tile/src/tb/mulberry_tb_l2.sv",
      "build/eco/tile/src/tb/mulberry_tb_quad_source.sv",
      "build/eco/tile/src/tb/mulberry_tb_shader.sv",
      "build/eco/tile/src/tb/mulberry_tb_ring.sv",
      "build/eco/tile/src/tb/mulberry_tb_port_rules.sv",
      "build/eco/tile/src/tb/mulberry_tb.sv"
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
  "model": "build/eco/tile/src/model/mulberry_model.sv",
  "macros": [
    "mulberry_slice",
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco/tile_engine/top_config.mk",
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
