{
  "top": "gemshorn",
  "files": ["build/eco13/src/rtl/lib/*.sv", "build/eco13/src/rtl/part/*.sv", "build/eco13/src/rtl/spine/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "clk_reg", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "clk_scan", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "gemshorn_tb",
    "files": ["build/eco13/src/tb/*.sv"],
    "inc": [],
    "data": ["build/eco13/src/tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload +cases=build/eco13/src/tests/cases +period_ns=0.888 +event_bound=435",
      "+test=pileup +case=pileup +cases=build/eco13/src/tests/cases +period_ns=0.888 +event_bound=435",
      "+test=borders +case=borders +cases=build/eco13/src/tests/cases +period_ns=0.888",
      "+test=backpressure +case=mixed +cases=build/eco13/src/tests/cases +period_ns=0.888",
      "+test=errors +case=errors +cases=build/eco13/src/tests/cases +period_ns=0.888",
      "+test=bist +cases=build/eco13/src/tests/cases +period_ns=0.888",
      "+test=bist_traffic +case=mixed +cases=build/eco13/src/tests/cases +period_ns=0.888",
      "+test=reset_core +case=pileup +cases=build/eco13/src/tests/cases +period_ns=0.888",
      "+test=reset_reg +case=mixed +cases=build/eco13/src/tests/cases +period_ns=0.888",
      "+test=reset_both +case=borders +cases=build/eco13/src/tests/cases +period_ns=0.888",
      "+test=registers +case=templates2 +cases=build/eco13/src/tests/cases +period_ns=0.888",
      "+test=overflow +case=overflow +cases=build/eco13/src/tests/cases +period_ns=0.888"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco13/src/model/gemshorn_model.py",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64", "fakeregfile_32x46", "osd_part"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/gemshorn_1125.func.sdc"]},
  "goal": {"figure": "bench_event_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
