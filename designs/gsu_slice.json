{
  "top": "gsu_slice",
  "files": ["rtl/gsu_pkg.sv", "rtl/clock_gate.sv", "rtl/sram_*.sv", "rtl/slice_*.sv", "rtl/gsu_slice.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.8889, "target_ns": 0.8889}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "gsu_slice_tb",
    "files": ["tb/gsu_slice_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=random", "+test=same_record", "+test=flush", "+test=overflow", "+test=reset", "+test=feedthrough", "+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "model/gsu_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "mk/slice.mk", "sdc": ["constraints/gsu_slice_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
