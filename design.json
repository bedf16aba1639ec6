{
  "top": "rob_top",
  "files": ["rtl/port/rob_port_pkg.sv", "rtl/common/*.sv", "rtl/port/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_half_n", "active": "low", "sync": false},
    {"port": "rst_quarter_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "rob_top_tb",
    "files": ["tb/rob_ref_pkg.sv", "tb/rob_top_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=single_flow +seed=1",
      "+test=errors +seed=2",
      "+test=ahb +seed=3",
      "+test=resets_alone +seed=4",
      "+test=resets_all +seed=5",
      "+test=div_sync +seed=6",
      "+test=saturation +seed=7",
      "+test=overrun +seed=8",
      "+test=link_faults +seed=9"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/rob_ref_pkg.sv",
  "macros": [
    {"name": "fakeram_256x128", "model": ["tb/models/fakeram_256x128.v"]},
    {"name": "fakeram_256x64", "model": ["tb/models/fakeram_256x64.v"]},
    {"name": "rob_port"}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/rob_top.mk", "sdc": ["constraints/rob_top.func.sdc"]},
  "goal": {"figure": "bench_writes_per_32_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
