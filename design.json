{
  "top": "hlb",
  "files": [
    "rtl/hlb_pkg.sv",
    "rtl/hlb_clock_gate.sv",
    "rtl/hlb_sync.sv",
    "rtl/hlb_reset_sync.sv",
    "rtl/hlb_bank_ram.sv",
    "rtl/hlb_counter_ram.sv",
    "rtl/hlb_waiters.sv",
    "rtl/hlb_lock.sv",
    "rtl/hlb_port.sv",
    "rtl/hlb_bank.sv",
    "rtl/hlb_xbar_band.sv",
    "rtl/hlb_ingress.sv",
    "rtl/hlb_egress.sv",
    "rtl/hlb_regs.sv",
    "rtl/hlb_passthru.sv",
    "rtl/hlb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",     "period_ns": 1.176, "target_ns": 1.176},
    {"port": "reg_clk", "period_ns": 10.0,  "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "hlb_tb",
    "files": ["tb/hlb_ref_model.sv", "tb/hlb_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ring_full",
      "+test=heavy",
      "+test=ordering",
      "+test=lock",
      "+test=errors",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=both_reset",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/hlb_ref_model.sv",
  "macros": ["fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_in_cycles_per_header", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
