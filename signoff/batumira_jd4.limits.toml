# ------------------------------------------------------------------------------
# batumira_jd4.limits.toml    Specification limits of the four-lane derivative
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 94000                      # size-check ceiling: twice the planned 47,000 placed cells

[limits]
ir_drop_pct = 3.0                  # static drop per rail

[routing]
top_layer        = "Metal5"        # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 stays with the chip

# Clocks, functional mode. The divided clock's entry comes first.
[[timing.clock]]
name           = ["aclk"]
modes          = ["func"]
period_ns      = 16.276            # 61.44 MHz, synchronous 2:1 with clk
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["*"]
modes          = ["func"]
period_ns      = 8.138             # 122.88 MHz, 96 times the chip rate
uncertainty_ns = [0.05, 0.25]

# Clocks, scan shift
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0              # 25 MHz
uncertainty_ns = [0.05, 0.25]

# Port budgets, functional mode
[[timing.port]]
name      = ["fe_*"]
modes     = ["func"]
input_ns  = [0.0, 3.7]
output_ns = [0.0, 3.7]

[[timing.port]]
name      = ["dec_*"]
modes     = ["func"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name      = ["s_axi_*", "irq"]
modes     = ["func"]
input_ns  = [0.0, 8.1]             # against aclk
output_ns = [0.0, 8.1]

# Drivers and loads, every port in every mode
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20

# Throughput and latency from the bench
[[goal]]
figure = "bench_cycles_per_group"
max    = 48

[[goal]]
figure = "bench_apr_to_ext_cycles"
max    = 80

# A pass of 176 groups of four codes
[[goal]]
figure = "bench_cycles_per_pass"
max    = 8448

# Eight passes in a slot of 82,944 cycles, decoder answering at the
# budget's interval
[[goal]]
figure = "bench_slot_cycles_iter8"
max    = 82944

# Outline frozen from the derivative's netlist: bounding box
# 2,395.20 x 1,712.34 um of the L that 53% starting utilization gives
[[goal]]
figure = "die_area_um2"
min    = 4101390
max    = 4101400
