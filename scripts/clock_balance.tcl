# ==============================================================================
# clock_balance.tcl    Mean clk and aclk insertion at one corner
# ==============================================================================

source flow/setup.tcl

set corner $::env(BALANCE_CORNER)
set odb    $::env(BALANCE_ODB)
set spef   [expr {[info exists ::env(BALANCE_SPEF)] ? $::env(BALANCE_SPEF) : ""}]

foreach path [concat $odb $spef] {
    if {![file exists $path]} {
        puts "clock_balance: error: $path not found"
        exit 2
    }
}
if {![info exists libs($corner)]} {
    puts "clock_balance: error: no corner $corner, use one of [array names libs]"
    exit 2
}

# ------------------------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------------------------

# Only this corner's Liberty is read, because with both loaded a view can
# take the other corner's delays.
foreach lib $libs($corner) { read_liberty $lib }
read_db $odb

set clock_tree_built 1
read_sdc $func_sdc

if {$spef ne ""} {
    read_spef $spef
} else {
    set_design_rc $corner
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Insertion delay
# ------------------------------------------------------------------------------

# The mean is the one that the port budgets use: every register clock pin,
# midway between early and late arrival, with the SRAMs and clock gates left
# out.
set parasitics [expr {$spef eq "" ? "placement estimate" : $spef}]
puts [format "clock_balance: %s corner, %s, parasitics from %s" $corner [file tail $odb] $parasitics]

foreach clock {clk aclk} {
    set registers [dict size [lindex [::clock_arrival::measure $clock] 1]]
    set insertion($clock) [mean_clock_arrival $clock]
    puts [format "clock_balance: %-5s %6d registers  mean insertion %7.3f ns" $clock $registers $insertion($clock)]
}

set difference [expr {round(($insertion(aclk) - $insertion(clk)) * 1000.0)}]
puts [format "clock_balance: %s aclk minus clk %d ps" $corner $difference]
