{
  "top": "rob_port",
  "files": [
    "rtl/port/rob_port_pkg.sv",
    "rtl/common/rob_clock_mux.sv",
    "rtl/common/rob_reset_sync.sv",
    "rtl/common/rob_sync.sv",
    "rtl/port/rob_crc32.sv",
    "rtl/port/rob_credit.sv",
    "rtl/port/rob_egress.sv",
    "rtl/port/rob_filter.sv",
    "rtl/port/rob_head_copy.sv",
    "rtl/port/rob_ingress_fifo.sv",
    "rtl/port/rob_link_input.sv",
    "rtl/port/rob_port.sv",
    "rtl/port/rob_port_counters.sv",
    "rtl/port/rob_port_reset.sv",
    "rtl/port/rob_read_control.sv",
    "rtl/port/rob_write_control.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_half",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_half_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rob_top_tb",
    "files": [
      "rtl/top/*.sv",
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram_256x64.v",
      "tb/rob_ref_pkg.sv",
      "tb/rob_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_port0",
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
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rob_port/config.tcl",
    "sdc": [
      "constraints/rob_port.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
