{
  "top": "loach_pfe",
  "files": ["build/eco/src/rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "ring_clk", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "loach_pfe_tb",
    "files": ["build/eco/src/tb/pfe_model.sv", "build/eco/src/tb/loach_pfe_tb.sv"],
    "inc": ["build/eco/src/tb"],
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=basic", "+test=ring", "+test=random +seed=7", "+test=hotspot",
                 "+test=quanta", "+test=enable_idle", "+test=credit_return", "+test=enable_drain",
                 "+test=core_reset +seed=3", "+test=ring_reset +seed=5", "+test=reset_sweep +seed=11"]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/tb/pfe_model.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/loach_pfe_func.sdc"]},
  "goal": {"figure": "bench_fold_slots_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
