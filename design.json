{
  "top": "rayl",
  "files": [
    "rtl/rayl_pkg.sv",
    "rtl/rayl.sv",
    "rtl/rayl_beam_setup.sv",
    "rtl/rayl_box_test.sv",
    "rtl/rayl_clock_gate.sv",
    "rtl/rayl_map_load.sv",
    "rtl/rayl_range_scorer.sv",
    "rtl/rayl_recip.sv",
    "rtl/rayl_regs.sv",
    "rtl/rayl_reset_sync.sv",
    "rtl/rayl_sram_1r1w.sv",
    "rtl/rayl_sram_1rw.sv",
    "rtl/rayl_traversal.sv",
    "rtl/rayl_tri_test.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "cfg_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "rayl_tb",
    "files": ["tb/rayl_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=probe",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=backpressure +seed=3",
      "+test=limits",
      "+test=reconfig +seed=4",
      "+test=registers",
      "+test=launch",
      "+test=registers +verilator+rand+reset+2 +verilator+seed+3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeregfile_64x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/rayl_flow.sdc"]},
  "goal": {"figure": "bench_beam_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
