# ==============================================================================
# func.sdc    Functional mode constraints of the detector
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# aclk rises with every second rising edge of clk, so both start at zero and
# every crossing between them is timed as an ordinary synchronous path.
create_clock -name clk  -period 8.138  -waveform {0 4.069} [get_ports clk]
create_clock -name aclk -period 16.276 -waveform {0 8.138} [get_ports aclk]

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

# Scan shift and the reset synchronizer bypass are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode is held low, so the reset synchronizers are in the path.
set_case_analysis 0 [get_ports test_mode]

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

# Front end
port_budget $core 3.7 {fe_*}

# Decoder, a-priori and extrinsic
port_budget $core 2.9 {dec_*}

# AXI4-Lite register port
port_budget $register 8.1 {s_axi_* irq}

# Scan chains 0 to 6 run on clk and chain 7 on aclk
port_budget $core     2.0 {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
port_budget $core     2.0 {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
port_budget $register 2.0 {scan_in[7] scan_out[7]}

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# rst_n and aresetn are asynchronous and reach only the first stage of their
# two-flop synchronizers, so the wire is bounded instead of budgeted.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
# A synchronizer's first stage needs no hold check on its asynchronous input.
set_false_path -hold -from [get_ports {rst_n aresetn}]
