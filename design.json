{
  "top": "bream_ftc",
  "files": [
    "rtl/ftc_pkg.sv",
    "rtl/ftc_sync2.sv",
    "rtl/ftc_reset_sync.sv",
    "rtl/ftc_clock_gate.sv",
    "rtl/ftc_clock_mux.sv",
    "rtl/ftc_clock_ctrl.sv",
    "rtl/ftc_clocking.sv",
    "rtl/ftc_fifo_ram.sv",
    "rtl/ftc_ingress.sv",
    "rtl/ftc_merge.sv",
    "rtl/ftc_sb_ram.sv",
    "rtl/ftc_sb_compare.sv",
    "rtl/ftc_sb_rules.sv",
    "rtl/ftc_scoreboard.sv",
    "rtl/ftc_formatter.sv",
    "rtl/ftc_stats.sv",
    "rtl/ftc_regs.sv",
    "rtl/ftc_scan_out_gate.sv",
    "rtl/bream_ftc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "clk_tap", "period_ns": 1.280, "target_ns": 1.280},
    {"port": "clk_cfg", "period_ns": 2.352, "target_ns": 2.352},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "tap_rst_n", "active": "low", "sync": false},
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "bream_ftc_tb",
    "files": ["tb/ftc_ref_pkg.sv", "tb/ftc_stim_pkg.sv", "tb/bream_ftc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=errors",
      "+test=wrap",
      "+test=learned",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_tap",
      "+test=reset_both",
      "+test=directed",
      "+test=silent"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ftc_ref_pkg.sv",
  "macros": ["fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_ops_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
