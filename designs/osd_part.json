{
  "top": "osd_part",
  "files": ["rtl/lib/*.sv", "rtl/part/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 0.941, "target_ns": 0.941}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "gemshorn_tb",
    "files": ["rtl/spine/*.sv", "tb/*.sv"],
    "instance": "dut.u_part0",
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
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/osd_part.func.sdc"]},
  "goal": {"figure": "bench_event_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
