# ==============================================================================
# shift.sdc    Scan shift constraints of the detector
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Both clocks shift at 25 MHz in phase, so chains and crossings stay
# synchronous paths as in functional mode.
create_clock -name clk  -period 40.0 -waveform {0 20.0} [get_ports clk]
create_clock -name aclk -period 40.0 -waveform {0 20.0} [get_ports aclk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Test mode stays high for the whole test, so the reset synchronizers are
# bypassed and the tester drives both resets directly.
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

proc port_budget {reference max patterns} {
    set inputs  [get_ports -quiet -filter "direction == input"  $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    if {[llength $inputs]} {
        set_input_delay  {*}$reference -max $max $inputs
        set_input_delay  {*}$reference -min 0.0  $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $max $outputs
        set_output_delay {*}$reference -min 0.0  $outputs
    }
}

set core     [at_mean_arrival clk]
set register [at_mean_arrival aclk]

# Functional ports keep a quarter of the shift period
port_budget $core     10.0 {fe_* dec_*}
port_budget $register 10.0 {s_axi_* irq}

# Scan chains 0 to 6 run on clk and chain 7 on aclk
port_budget $core     10.0 {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
port_budget $core     10.0 {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
port_budget $register 10.0 {scan_in[7] scan_out[7]}

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# With the synchronizers bypassed the resets reach every register of their
# domain, so the wire is bounded to half the shift period.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
# The tester changes the resets only while the clocks are stopped.
set_false_path -hold -from [get_ports {rst_n aresetn}]
