{
  "top": "band",
  "files": [
    "rtl/common/*.sv",
    "rtl/band/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "band_tb",
    "files": [
      "tb/band_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/band_*"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=codes",
      "+test=memory",
      "+test=ring",
      "+test=resets",
      "+test=control",
      "+test=mixer",
      "+test=access"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/band.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/Makefile",
    "sdc": [
      "flow/constraints/band_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chunk_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Low power reduced complexity filtering and improved tracking accuracy for GNSS, Section 5.2.2 and Appendix A.2"
    ]
  }
}
