{
  "top": "gemshorn",
  "files": ["rtl/lib/*.sv", "rtl/part/*.sv", "rtl/spine/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "clk_reg", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "clk_scan", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "gemshorn_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=pileup +case=pileup",
      "+test=borders +case=borders",
      "+test=backpressure +case=mixed",
      "+test=errors +case=errors",
      "+test=bist",
      "+test=bist_traffic +case=mixed",
      "+test=reset_core +case=pileup",
      "+test=reset_reg +case=mixed",
      "+test=reset_both +case=borders",
      "+test=registers +case=templates2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gemshorn_model.py",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64", "fakeregfile_32x46", "osd_part"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/gemshorn.func.sdc"]},
  "goal": {"figure": "bench_event_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
