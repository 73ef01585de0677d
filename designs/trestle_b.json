{
  "top": "trestle",
  "files": [
    "build/band_b/src/rtl/common/*.sv",
    "build/band_b/src/rtl/band/*.sv",
    "build/band_b/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_nav",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "clk_ring",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_nav_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trestle_tb",
    "files": [
      "build/band_b/src/tb/trestle_tb.sv"
    ],
    "inc": [
      "build/band_b/src/tb"
    ],
    "data": [
      "build/band_b/src/tests/cases/top_*"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=contention",
      "+test=correction",
      "+test=resets",
      "+test=overflow",
      "+test=ring",
      "+test=generators",
      "+test=stopped"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/band_b/src/model/top.py",
  "macros": [
    "band",
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/Makefile",
    "sdc": [
      "flow/constraints/trestle_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_code_latency",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Low power reduced complexity filtering and improved tracking accuracy for GNSS, Section 6.4"
    ]
  }
}
