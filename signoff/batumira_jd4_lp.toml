# ------------------------------------------------------------------------------
# batumira_jd4_lp.toml    Sign-off configuration of release 2.1
# ------------------------------------------------------------------------------

include = ["signoff/batumira_jd4.limits.toml", "signoff/batumira_jd4.sources.toml",
           "signoff/batumira_jd.block.toml"]
name    = "batumira_jd4-lp"
design  = "jd4/design_lp.json"
patience = 4

# Sources, bench and flow are the patched copy that make builds in
# build/batumira_jd4_lp/src.
[files]
synth = "build/batumira_jd4_lp/synth/synth.v"
odb   = "build/batumira_jd4_lp/final/final.odb"
gds   = "build/batumira_jd4_lp/final/final.gds"

# ------------------------------------------------------------------------------
# Frozen 2.0 footprint
# ------------------------------------------------------------------------------

[frozen]
start  = "build/batumira_jd4/final/final.odb"
keep   = ["pins", "pin_order", "outline"]
reason = "release 2.1 replaces the 2.0 macro in the chip, whose floorplan and routing to the pins stay"

# ------------------------------------------------------------------------------
# Target of release 2.1 (specification section 13)
# ------------------------------------------------------------------------------

[[goal]]
figure = "power_mw"
max    = 56.2

# ------------------------------------------------------------------------------
# SRAM enable rules under the bench's own runs
# ------------------------------------------------------------------------------

[[extra_bench]]
top      = "batumira_jd4_lp_tb"
files    = ["build/batumira_jd4_lp/src/tb/batumira_jd_tb.sv", "tests/batumira_jd4_lp_tb.sv"]
plusargs = ["+test=workload", "+test=p8", "+test=stalls"]

# ------------------------------------------------------------------------------
# Event crossing and reset cases
# ------------------------------------------------------------------------------

[[extra_bench]]
top      = "events_tb"
files    = ["build/batumira_jd4_lp/src/tests/events_tb.sv"]
plusargs = ["+test=error_pair", "+test=irq_reset", "+test=ack_reset"]
