{
  "top": "itq_top",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.149, "target_ns": 1.149},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "itq_tb",
    "files": [
      "tb/itq_tb_fp_pkg.sv",
      "tb/itq_tb_memory.sv",
      "tb/itq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=basic",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2 +station=93",
      "+test=workload",
      "+test=latency",
      "+test=hitstall",
      "+test=smallbatch",
      "+test=reopen",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=reset_reads"
    ]
  },
  "spec": ["doc/interface.rst", "doc/plan.rst"],
  "model": "model/itq_model.py",
  "macros": ["fakeregfile_128x64", "itq_slice"],
  "platform": "asap7",
  "flow": {
    "config": "flow/itq_top/config.mk",
    "sdc": ["constraints/itq_top_func.sdc"]
  },
  "goal": {"figure": "bench_pairs_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
