# ==============================================================================
# loop_slack.tcl    Worst setup slack on the accumulator loops
# ==============================================================================

source flow/setup.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set netlist [setting LOOP_NETLIST $build_root/synth/synth.v]
set sdc     [setting LOOP_SDC $func_sdc]
set spef    [setting LOOP_SPEF ""]
set report  [setting LOOP_REPORT $build_root/loops/loop_slack.rpt]

foreach path [list $netlist $sdc] {
    if {![file exists $path]} {
        puts "loop_slack: error: $path not found"
        exit 2
    }
}

# ------------------------------------------------------------------------------
# Design at the slow corner
# ------------------------------------------------------------------------------

foreach lib $libs(slow) {
    read_liberty $lib
    puts "read Liberty  $lib"
}
read_verilog $netlist
link_design $design
puts "read netlist  $netlist"

# A routed netlist carries its clock tree, so the SDC propagates the clocks.
if {$spef ne ""} {
    read_spef $spef
    puts "read SPEF     $spef"
    set clock_tree_built 1
}
read_sdc $sdc
puts "read SDC      $sdc"

# ------------------------------------------------------------------------------
# Accumulator registers
# ------------------------------------------------------------------------------

# A flop is taken by its instance name, else by the net on its Q.
set lane_name    {^g_lane[\[_.]?(\d+)[\]_]?[./]u_lane[./](acc_re|acc_im|acc_pwr)(?:_reg)?\[(\d+)\](?:_reg)?(?:\$.*)?$}
set builder_name {^u_builder[./](acc_r0_re|acc_r0_im|acc_rp_re|acc_rp_im)(?:_reg)?\[(\d+)\](?:_reg)?(?:\$.*)?$}

proc group_of {name} {
    set name [string map {"\\" "" " " ""} $name]
    if {[regexp $::lane_name $name -> lane register bit]} {
        return "g_lane\[$lane\].u_lane.$register"
    }
    if {[regexp $::builder_name $name -> register bit]} {
        return "u_builder.$register"
    }
    return ""
}

array set members {}
foreach cell [all_registers -cells] {
    set group [group_of [get_full_name $cell]]
    if {$group eq ""} {
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} { set group [group_of [get_full_name $net]] }
            if {$group ne ""} break
        }
    }
    if {$group ne ""} { lappend members($group) $cell }
}

set expected {}
for {set lane 0} {$lane < [setting LOOP_LANES 2]} {incr lane} {
    foreach register {acc_re acc_im acc_pwr} { lappend expected "g_lane\[$lane\].u_lane.$register" }
}
foreach register {acc_r0_re acc_r0_im acc_rp_re acc_rp_im} { lappend expected "u_builder.$register" }

set missing {}
foreach group $expected {
    if {![info exists members($group)]} { lappend missing $group }
}
if {[llength $missing]} {
    puts "loop_slack: error: no flip-flops found for [join $missing {, }]"
    exit 2
}

# ------------------------------------------------------------------------------
# Slack per group and overall
# ------------------------------------------------------------------------------

proc worst_path {from to} {
    set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} { return "" }
    return [lindex $ends 0]
}

set lines {}
lappend lines [format "%-28s %5s %10s  %s" accumulator flops "slack ns" "worst path"]
lappend lines [string repeat - 90]
set errors {}
set all_cells {}

foreach group $expected {
    set cells $members($group)
    set all_cells [concat $all_cells $cells]
    set path [worst_path $cells $cells]
    if {$path eq ""} {
        lappend errors "$group: no constrained path from the group back to itself"
        lappend lines [format "%-28s %5d %10s  %s" $group [llength $cells] - unconstrained]
        continue
    }
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    lappend lines [format "%-28s %5d %10.3f  %s -> %s" $group [llength $cells] $slack $start $end]
    if {$slack < 0} { lappend errors [format "%s: setup slack %.3f ns" $group $slack] }
}

set overall [worst_path $all_cells $all_cells]
if {$overall eq ""} {
    puts "loop_slack: error: no constrained path between accumulator registers"
    exit 1
}
set worst [get_property $overall slack]
lappend lines ""
lappend lines [format "%-28s %5d %10.3f" "all accumulators" [llength $all_cells] $worst]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

file mkdir [file dirname $report]
set handle [open $report w]
puts $handle "netlist  $netlist"
puts $handle "sdc      $sdc"
puts $handle "spef     [expr {$spef eq "" ? "none (no parasitics)" : $spef}]"
puts $handle "corner   slow_1p08V_125C"
puts $handle ""
puts $handle [join $lines "\n"]
puts $handle ""
close $handle
report_checks -from $all_cells -to $all_cells -path_delay max -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 3 >> $report

puts ""
puts [join $lines "\n"]
puts ""
puts "report       $report"
puts [format "loop_setup_slack_ns %.3f" $worst]

if {[llength $errors]} {
    foreach error $errors { puts "FAIL $error" }
    puts "loop_slack: FAILED, the accumulator loops do not close at the slow corner"
    exit 1
}
puts "loop_slack: every accumulator loop meets setup at the slow corner"
