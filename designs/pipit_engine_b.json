{
  "top": "pipit_engine",
  "files": [
    "build/respin/tree/b/rtl/pipit_pkg.sv",
    "build/respin/tree/b/rtl/pipit_shift_pkg.sv",
    "build/respin/tree/b/rtl/common/*.sv",
    "build/respin/tree/b/rtl/engine/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pipit_tb",
    "files": [
      "build/respin/tree/b/rtl/top/*.sv",
      "build/respin/tree/b/tb/*.sv"
    ],
    "inc": [],
    "data": [
      "build/respin/tree/b/tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.gen_engine[0].u_engine",
    "plusargs": [
      "+test=workload +cases=build/respin/tree/b/tests/cases/",
      "+test=registers +cases=build/respin/tree/b/tests/cases/",
      "+test=stalls +cases=build/respin/tree/b/tests/cases/",
      "+test=stop +cases=build/respin/tree/b/tests/cases/",
      "+test=core_reset +cases=build/respin/tree/b/tests/cases/",
      "+test=apb_reset +cases=build/respin/tree/b/tests/cases/",
      "+test=resets +cases=build/respin/tree/b/tests/cases/",
      "+test=framing +cases=build/respin/tree/b/tests/cases/",
      "+test=stuck +cases=build/respin/tree/b/tests/cases/",
      "+test=extremes +cases=build/respin/tree/b/tests/cases/",
      "+test=config +cases=build/respin/tree/b/tests/cases/",
      "+test=random +cases=build/respin/tree/b/tests/cases/"
    ]
  },
  "spec": "build/respin/tree/b/doc/spec.rst",
  "model": "build/respin/tree/b/model/pipit_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pipit_engine/config.mk",
    "sdc": [
      "constraints/pipit_engine.func.sdc"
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
