{
  "top": "wpe",
  "files": ["rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.68, "target_ns": 0.68},
    {"port": "hclk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "wpe_bench",
    "files": ["build/wpe/tb/wpe_tb.sv", "tb/wpe_checks.sv"],
    "inc": ["build/wpe/tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=reset_compute",
      "+test=reset_fabric",
      "+test=thresholds",
      "+test=malformed",
      "+test=corner",
      "+test=registers",
      "+test=error_reset",
      "+test=corner +tag_xor=880",
      "+test=backpressure +seed=3 +tag_xor=fff"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wpe_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/wpe.sdc"]},
  "goal": {"figure": "bench_cycles_per_region_reference", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
