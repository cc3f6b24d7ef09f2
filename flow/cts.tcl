# ==============================================================================
# cts.tcl    Clock trees, SRAM clock taps and post-tree repair
# ==============================================================================

source flow/setup.tcl

open_stage place
read_sdc $func_sdc
set_dont_use $dont_use

set output $build_root/cts
file mkdir $output
set block [ord::get_db_block]

proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# The clock arrival at a pin, midway between early and late, as the port
# budgets measure it.
proc clock_arrival {pin_name clock corner} {
    set pin [get_pins $pin_name]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals $clock $corner]} { return "" }
    expr {[dict get $arrivals $clock $corner] * 1e9}
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The SRAMs leave the tree while it is built, so that the builder neither
# balances them against the registers nor puts them on a macro tree of their
# own. They are tapped from the register tree once it stands.
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm A_CLK]
    set clock_port [[$clock_pin getNet] getBTerms]
    if {[llength $clock_port] != 1 || [[lindex $clock_port 0] getName] ne "clk"} {
        error "[$inst getName] is not clocked from the clk port"
    }
    $clock_pin disconnect
    lappend srams $inst
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# The Liberty fanout limit of 8 holds on clock nets too, so leaf clusters
# stay at 8 sinks and the trunk is rebuffered every 200 um.
clock_tree_synthesis \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 200 \
    -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set handle [open $output/clock_tree.rpt w]
foreach clock {clk aclk} {
    puts $handle [format "%-28s %8.3f ns slow %8.3f ns fast" "$clock tree insertion" \
        [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
}

# ------------------------------------------------------------------------------
# aclk balance
# ------------------------------------------------------------------------------

# The register file's tree is a quarter the depth of the core tree. Buffers
# go in at its root until its mean insertion is within 50 ps of clk's at the
# slow corner, because every crossing is timed in one clk period. Each one is
# legalized before the next measurement, since a stack of them at one spot
# measures short by about 0.15 ns.
set aclk_net [[$block findBTerm aclk] getNet]
set delay_count 0
while {[mean_clock_arrival clk slow] - [mean_clock_arrival aclk slow] > 0.05} {
    if {$delay_count == 24} { error "aclk is still short of clk after $delay_count buffers" }
    set first_load [lindex [$aclk_net getITerms] 0]
    set location [lmap value [[$first_load getInst] getLocation] { um $value }]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$aclk_net getName]] \
        -buffer_name aclk_delay_$delay_count -location $location
    incr delay_count
    detailed_placement -incremental
    estimate_parasitics -placement
}
puts $handle [format "%-28s %8d" "aclk delay buffers" $delay_count]

# ------------------------------------------------------------------------------
# SRAM clock taps
# ------------------------------------------------------------------------------

# Nets of the ungated register tree, found from the clk port through buffers
# only, with their parents, children and remaining fanout.
set tree_parent {}
set tree_children {}
set tree_loads {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set next [[$inst findITerm X] getNet]
        if {$next eq "NULL"} continue
        dict set tree_parent $next $net
        dict lappend tree_children $net $next
        lappend pending $next
    }
    dict set tree_loads $net $loads
}

proc driver_distance {net x y} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 1e9 }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    um [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
}

proc tap_lead {sram} {
    estimate_parasitics -placement
    expr {[mean_clock_arrival clk slow] - [clock_arrival [$sram getName]/A_CLK clk slow]}
}

# Each SRAM gets a buffer of its own at its clock pin, first driven from the
# nearest tree net that arrives early enough, then moved up or down the tree
# by measured lead. The SRAM clocks sram_clock_lead ahead of the mean register,
# which the read path (6.4 to 6.7 ns from A_CLK at the slow corner) gains and
# A_DIN's hold of up to 1.05 ns needs, while the address and write data have
# time to spare.
set sram_clock_lead 0.5
set lead_window     0.1
set target [expr {[mean_clock_arrival clk slow] - $sram_clock_lead - 0.15}]

set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
foreach inst $srams {
    regexp {u_sram_([a-z0-9]+)} [$inst getName] -> role
    set clock_pin [$inst findITerm A_CLK]
    lassign [$clock_pin getAvgXY] - pin_x pin_y

    set best {}
    dict for {net loads} $tree_loads {
        if {$loads >= 8 || [$net getFirstOutput] eq "NULL"} continue
        set arrival [clock_arrival [iterm_name [$net getFirstOutput]] clk slow]
        if {$arrival eq "" || $arrival > $target} continue
        set distance [driver_distance $net $pin_x $pin_y]
        if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
    if {![llength $best]} { error "no net of the clk tree arrives before [format %.3f $target] ns" }
    set tap_net [lindex $best 1]

    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$role]
    set sram_net [odb::dbNet_create $block sram_clock_$role]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $tap_net
    [$buffer findITerm X] connect $sram_net
    $clock_pin connect $sram_net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    dict incr tree_loads $tap_net

    for {set step 0} {$step < 4} {incr step} {
        set lead [tap_lead $inst]
        set next ""
        if {$lead < $sram_clock_lead - $lead_window && [dict exists $tree_parent $tap_net]} {
            set next [dict get $tree_parent $tap_net]
        } elseif {$lead > $sram_clock_lead + $lead_window && [dict exists $tree_children $tap_net]} {
            set next [lindex [lsort -real -index 0 [lmap child [dict get $tree_children $tap_net] {
                list [driver_distance $child $pin_x $pin_y] $child
            }]] 0 1]
        }
        if {$next eq "" || [dict get $tree_loads $next] >= 8} break
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $next
        dict incr tree_loads $tap_net -1
        dict incr tree_loads $next
        set tap_net $next
    }
    dict set sram_tap [$inst getName] [list [$tap_net getName] [driver_distance $tap_net $pin_x $pin_y]]
}

detailed_placement
estimate_parasitics -placement

set mean_slow [mean_clock_arrival clk slow]
set mean_fast [mean_clock_arrival clk fast]
puts $handle ""
puts $handle [format "%-22s %-34s %8s %8s %8s" "SRAM" "tap net" "um" "lead" "lead"]
puts $handle [format "%-22s %-34s %8s %8s %8s" "" "" "" "slow" "fast"]
foreach inst $srams {
    set name [$inst getName]
    lassign [dict get $sram_tap $name] net distance
    set lead_slow [expr {$mean_slow - [clock_arrival $name/A_CLK clk slow]}]
    set lead_fast [expr {$mean_fast - [clock_arrival $name/A_CLK clk fast]}]
    puts $handle [format "%-22s %-34s %8.0f %8.3f %8.3f" $name $net $distance $lead_slow $lead_fast]
}
close $handle

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Port budgets follow the tree, so the constraints are read again now that
# clocks propagate.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement

repair_timing -setup -skip_pin_swap -max_passes 10 -verbose
detailed_placement

# Hold is repaired with the scan enable free, so that shift paths get their
# buffers too, and at both corners.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.03 -verbose
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose

connect_supplies
check_supplies

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement

proc report_corner_slack {handle corner side} {
    set scene [sta::find_scene $corner]
    set worst [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
    set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
    puts $handle [format "%-28s %8.3f ns  TNS %10.3f ns" "[expr {$side eq "max" ? "setup" : "hold"}] $corner" $worst $total]
}

set handle [open $output/timing.rpt w]
report_corner_slack $handle slow max
report_corner_slack $handle slow min
report_corner_slack $handle fast min
foreach clock {clk aclk} {
    puts $handle [format "%-28s %8.3f ns slow %8.3f ns fast" "$clock tree insertion" \
        [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
}
close $handle

report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format end -digits 3 >> $output/timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -format end -digits 3 >> $output/timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} -digits 3 > $output/paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} -digits 3 >> $output/paths.rpt
set sram_inputs [get_pins {u_sram_*/A_ADDR* u_sram_*/A_DIN* u_sram_*/A_BM* u_sram_*/A_MEN u_sram_*/A_WEN u_sram_*/A_REN}]
report_checks -path_delay max -scenes slow -to $sram_inputs -group_path_count 8 -format end -digits 3 > $output/sram.rpt
report_checks -path_delay min -scenes slow -to $sram_inputs -group_path_count 8 -format end -digits 3 >> $output/sram.rpt
report_checks -path_delay min -scenes fast -to $sram_inputs -group_path_count 8 -format end -digits 3 >> $output/sram.rpt
report_checks -path_delay max -scenes slow -from [get_pins u_sram_*/A_CLK] -group_path_count 8 -format end -digits 3 >> $output/sram.rpt
report_clock_skew -digits 3 > $output/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $output/electrical.rpt

save_stage cts
