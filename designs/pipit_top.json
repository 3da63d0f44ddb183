{
  "top": "pipit_top",
  "files": [
    "rtl/pipit_pkg.sv",
    "rtl/pipit_shift_pkg.sv",
    "rtl/common/*.sv",
    "rtl/engine/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pipit_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=stalls",
      "+test=stop",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=resets",
      "+test=framing",
      "+test=stuck",
      "+test=extremes",
      "+test=config",
      "+test=random"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pipit_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "pipit_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pipit_top/config.mk",
    "sdc": [
      "constraints/pipit_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_codeword",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
