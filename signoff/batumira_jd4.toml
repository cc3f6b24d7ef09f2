# ------------------------------------------------------------------------------
# batumira_jd4.toml    Sign-off configuration of the four-lane derivative
# ------------------------------------------------------------------------------

include = ["signoff/batumira_jd4.limits.toml", "signoff/batumira_jd4.sources.toml",
           "signoff/batumira_jd.block.toml"]
design  = "jd4/design.json"
patience = 4

# Sources, bench and flow are the patched copy that make builds in
# build/batumira_jd4/src.
[files]
synth = "build/batumira_jd4/synth/synth.v"
odb   = "build/batumira_jd4/final/final.odb"
gds   = "build/batumira_jd4/final/final.gds"

# ------------------------------------------------------------------------------
# Event crossing and reset cases
# ------------------------------------------------------------------------------

[[extra_bench]]
top      = "events_tb"
files    = ["build/batumira_jd4/src/tests/events_tb.sv"]
plusargs = ["+test=error_pair", "+test=irq_reset", "+test=ack_reset"]
