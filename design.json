{
  "top": "batumira_jd",
  "files": [
    "rtl/jd_reset_sync.sv",
    "rtl/jd_clock_gate.sv",
    "rtl/jd_sram_512x64.sv",
    "rtl/jd_sram_512x32.sv",
    "rtl/jd_axi_regs.sv",
    "rtl/jd_fe_if.sv",
    "rtl/jd_band_builder.sv",
    "rtl/jd_pass_seq.sv",
    "rtl/jd_soft_mapper.sv",
    "rtl/jd_cancel_lane.sv",
    "rtl/jd_filter.sv",
    "rtl/jd_dec_if.sv",
    "rtl/batumira_jd.sv"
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
    "files": ["tb/batumira_jd_tb.sv"],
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
      "+test=p8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jd_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/setup.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
