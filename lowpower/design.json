{
  "top": "hlb",
  "files": [
    "build/lowpower/src/rtl/hlb_pkg.sv",
    "build/lowpower/src/rtl/hlb_clock_gate.sv",
    "build/lowpower/src/rtl/hlb_sync.sv",
    "build/lowpower/src/rtl/hlb_reset_sync.sv",
    "build/lowpower/src/rtl/hlb_bank_ram.sv",
    "build/lowpower/src/rtl/hlb_counter_ram.sv",
    "build/lowpower/src/rtl/hlb_waiters.sv",
    "build/lowpower/src/rtl/hlb_lock.sv",
    "build/lowpower/src/rtl/hlb_port.sv",
    "build/lowpower/src/rtl/hlb_bank.sv",
    "build/lowpower/src/rtl/hlb_xbar_band.sv",
    "build/lowpower/src/rtl/hlb_ingress.sv",
    "build/lowpower/src/rtl/hlb_egress.sv",
    "build/lowpower/src/rtl/hlb_regs.sv",
    "build/lowpower/src/rtl/hlb_passthru.sv",
    "build/lowpower/src/rtl/hlb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hlb_tb",
    "files": [
      "build/lowpower/src/tb/hlb_ref_model.sv",
      "build/lowpower/src/tb/hlb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 120,
    "plusargs": [
      "+test=workload",
      "+test=heavy",
      "+test=ordering",
      "+test=lock",
      "+test=errors",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=both_reset",
      "+test=registers",
      "+test=random +seed=1",
      "+test=seeds",
      "+test=lowpower"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/lowpower/src/tb/hlb_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func_1g.sdc"
    ]
  },
  "goal": {
    "figure": "bench_in_cycles_per_header",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
