{
  "top": "mop_top",
  "files": ["rtl/mop_pkg.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {"top": "mop_tb", "files": ["tb/mop_tb.sv"], "inc": [], "data": [], "seconds": 40,
            "timescale": "1ns/1ps", "plusargs": ["+test=workload"]},
  "spec": "doc/interface.rst",
  "model": "tb/mop_model.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/mop_top/config.mk", "sdc": ["constraints/mop_top/func.sdc"]},
  "goal": {"figure": "bench_retire_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
