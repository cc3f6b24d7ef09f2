{
  "top": "batumira_jd4",
  "files": [
    "build/batumira_jd4/src/rtl/jd_reset_sync.sv",
    "build/batumira_jd4/src/rtl/jd_clock_gate.sv",
    "build/batumira_jd4/src/rtl/jd_sram_512x64.sv",
    "build/batumira_jd4/src/rtl/jd_sram_512x32.sv",
    "build/batumira_jd4/src/rtl/jd_axi_regs.sv",
    "build/batumira_jd4/src/rtl/jd_fe_if.sv",
    "build/batumira_jd4/src/rtl/jd_band_builder.sv",
    "build/batumira_jd4/src/rtl/jd_pass_seq.sv",
    "build/batumira_jd4/src/rtl/jd_soft_mapper.sv",
    "build/batumira_jd4/src/rtl/jd_cancel_lane.sv",
    "build/batumira_jd4/src/rtl/jd_filter.sv",
    "build/batumira_jd4/src/rtl/jd_dec_if.sv",
    "build/batumira_jd4/src/rtl/batumira_jd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.138, "target_ns": 8.138},
    {"port": "aclk", "period_ns": 16.276, "target_ns": 16.276}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "batumira_jd_tb",
    "files": ["build/batumira_jd4/src/tb/batumira_jd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=commit",
      "+test=errors_stream",
      "+test=errors_apr",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_sweep",
      "+test=reset_min +verilator+rand+reset+2",
      "+test=axi",
      "+test=p8",
      "+test=taken"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jd_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "build/batumira_jd4/src/flow/setup.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
