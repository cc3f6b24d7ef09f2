# ------------------------------------------------------------------------------
# batumira_jd_eco.toml    Sign-off configuration of release 1.1, an ECO of 1.0
# ------------------------------------------------------------------------------

include = ["signoff/batumira_jd.limits.toml", "signoff/batumira_jd.sources.toml",
           "signoff/batumira_jd.block.toml"]
name    = "batumira_jd-eco"
design  = "eco/design.json"
patience = 4

# The reference for equivalence is the synthesis of the patched copy. The
# final netlist is written from the ECO database, so every check judges the
# cells that the ECO stage placed.
[files]
synth = "build/batumira_jd_eco/synth/synth.v"
odb   = "build/batumira_jd_eco/final/final.odb"
gds   = "build/batumira_jd_eco/final/final.gds"

# ------------------------------------------------------------------------------
# Frozen 1.0 layout
# ------------------------------------------------------------------------------

[frozen]
start  = "build/batumira_jd/final/final.odb"
keep   = ["pins", "pin_order", "outline", "placement"]
reason = "release 1.1 adds its cells to the routed 1.0 block, whose pins, outline and cells stay in place"

# ------------------------------------------------------------------------------
# Targets of the ECO (specification sections 11.3 and 14)
# ------------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 90

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 280

# ------------------------------------------------------------------------------
# Planted fault
# ------------------------------------------------------------------------------

# A wiring slip in the ECO script must fail equivalence against the
# synthesis of the patched copy. The wired netlist is enough for it.
[[fault]]
patch = "tests/faults/irq_enable_slip.patch"
build = "make eco-wired && cp build/batumira_jd_eco/edit/wired.odb build/batumira_jd_eco/final/final.odb"
fails = "equiv"
needs = ["build/batumira_jd/final/final.odb", "build/batumira_jd_eco/edit/cones.tcl",
         "build/batumira_jd/place/scan_chains.rpt", "build/batumira_jd_eco/synth/synth.v"]

# ------------------------------------------------------------------------------
# Event crossing and reset cases
# ------------------------------------------------------------------------------

[[extra_bench]]
top      = "events_tb"
files    = ["tests/events_tb.sv"]
plusargs = ["+test=error_pair", "+test=irq_reset", "+test=ack_reset"]
