# ==============================================================================
# enable_duty.tcl    Word-level flip-flops with their enables
# ==============================================================================

set top     $::env(DUTY_TOP)
set output  $::env(DUTY_OUTPUT)
set sources $::env(DUTY_SOURCES)

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# SRAM macros and the clock gate cell stay black boxes with their Liberty pins.
foreach library $::env(DUTY_LIBERTY) { yosys read_liberty -lib $library }

yosys read_slang --top $top {*}$sources
yosys hierarchy -check -top $top

# ------------------------------------------------------------------------------
# Flip-flops and enables
# ------------------------------------------------------------------------------

yosys proc
yosys flatten
yosys opt_expr
yosys opt_clean

# Register arrays become one flip-flop per word, written by its own enable.
yosys memory_collect
yosys memory_map
yosys opt_expr
yosys opt_clean

# The enable muxes are found only once the aliases of each Q are merged, so
# opt_dff runs after opt_clean.
yosys opt_dff
yosys opt_clean
yosys autoname

# write_verilog has no expression for a bit-wise mux.
yosys bwmuxmap
yosys opt_clean

yosys tee -o $output/cells.rpt stat
yosys write_rtlil $output/design.il
yosys write_verilog -noattr $output/design.v
