{
  "top": "pipit_top",
  "files": [
    "build/respin_top/tree/b/rtl/pipit_pkg.sv",
    "build/respin_top/tree/b/rtl/pipit_shift_pkg.sv",
    "build/respin_top/tree/b/rtl/common/*.sv",
    "build/respin_top/tree/b/rtl/engine/*.sv",
    "build/respin_top/tree/b/rtl/top/*.sv"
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
      "build/respin_top/tree/b/tb/*.sv"
    ],
    "inc": [],
    "data": [
      "build/respin_top/tree/b/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/respin_top/tree/b/tests/cases/",
      "+test=registers +cases=build/respin_top/tree/b/tests/cases/",
      "+test=stalls +cases=build/respin_top/tree/b/tests/cases/",
      "+test=stop +cases=build/respin_top/tree/b/tests/cases/",
      "+test=core_reset +cases=build/respin_top/tree/b/tests/cases/",
      "+test=apb_reset +cases=build/respin_top/tree/b/tests/cases/",
      "+test=resets +cases=build/respin_top/tree/b/tests/cases/",
      "+test=framing +cases=build/respin_top/tree/b/tests/cases/",
      "+test=stuck +cases=build/respin_top/tree/b/tests/cases/",
      "+test=extremes +cases=build/respin_top/tree/b/tests/cases/",
      "+test=config +cases=build/respin_top/tree/b/tests/cases/",
      "+test=random +cases=build/respin_top/tree/b/tests/cases/"
    ]
  },
  "spec": "build/respin_top/tree/b/doc/spec.rst",
  "model": "build/respin_top/tree/b/model/pipit_model.py",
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
