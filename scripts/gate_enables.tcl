# ==============================================================================
# gate_enables.tcl    Setup slack of every clock gate enable
# ==============================================================================

source flow/setup.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set netlist [setting GATE_NETLIST $build_root/final/final.v]
set spef    [setting GATE_SPEF ""]
set sdc     [setting GATE_SDC $func_sdc]
set report  [setting GATE_REPORT $build_root/gates/gate_enables.rpt]

foreach path [concat $netlist $spef $sdc] {
    if {![file exists $path]} {
        puts "gate_enables: error: $path not found"
        exit 2
    }
}

# ------------------------------------------------------------------------------
# Design at the slow corner
# ------------------------------------------------------------------------------

foreach lib $libs(slow) { read_liberty $lib }
read_verilog $netlist
link_design $design
if {$spef ne ""} {
    read_spef $spef
    set clock_tree_built 1
}
read_sdc $sdc

# ------------------------------------------------------------------------------
# Enable paths
# ------------------------------------------------------------------------------

# The gate's clock pin sits upstream of its registers by the subtree's
# insertion, so each enable is timed to the gate itself.
set rows {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell ref_name] ne $clock_gate} continue
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == GATE"]
    set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
    if {$path eq ""} {
        puts "gate_enables: error: no timed path to [get_full_name $pin]"
        exit 2
    }
    set start [get_full_name [get_property $path startpoint]]
    lappend rows [list [get_property $path slack] [get_full_name $cell] $start]
}
if {![llength $rows]} {
    puts "gate_enables: error: no $clock_gate in $netlist"
    exit 2
}

file mkdir [file dirname $report]
set handle [open $report w]
puts $handle [format "# %d clock gates, slow corner, %s" [llength $rows] [expr {$spef eq "" ? "no parasitics" : [file tail $spef]}]]
puts $handle [format "%-48s %9s  %s" "gate" "slack ns" "enable path from"]
foreach row [lsort -real -index 0 $rows] {
    lassign $row slack gate start
    puts $handle [format "%-48s %9.3f  %s" [string map {\\ {}} $gate] $slack [string map {\\ {}} $start]]
}
close $handle
puts [exec cat $report]

set worst [lindex [lsort -real -index 0 $rows] 0 0]
if {$worst < 0} {
    puts [format "gate_enables: FAILED, worst enable slack %.3f ns" $worst]
    exit 1
}
puts [format "gate_enables: worst enable slack %.3f ns over %d gates" $worst [llength $rows]]
