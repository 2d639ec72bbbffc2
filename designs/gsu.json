{
  "top": "gsu",
  "files": ["rtl/gsu_pkg.sv", "rtl/clock_gate.sv", "rtl/sram_*.sv", "rtl/slice_*.sv", "rtl/gsu_slice.sv", "rtl/top_*.sv", "rtl/gsu.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.8889, "target_ns": 0.8889}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "gsu_tb",
    "files": ["tb/gsu_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=random", "+test=same_record", "+test=query_rules", "+test=overflow", "+test=backpressure", "+test=reset", "+test=workload_spread", "+test=workload_pairs", "+test=round_robin"]
  },
  "spec": "doc/interface.rst",
  "model": "model/gsu_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "gsu_slice"],
  "platform": "asap7",
  "flow": {"config": "mk/top.mk", "sdc": ["constraints/gsu_func.sdc"]},
  "goal": {"figure": "bench_min_rows_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
