# ------------------------------------------------------------------------------
# batumira_jd.toml    Sign-off configuration of the detector block
# ------------------------------------------------------------------------------

include = ["signoff/batumira_jd.limits.toml", "signoff/batumira_jd.sources.toml",
           "signoff/batumira_jd.block.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/batumira_jd/synth/synth.v"
odb   = "build/batumira_jd/final/final.odb"
gds   = "build/batumira_jd/final/final.gds"

