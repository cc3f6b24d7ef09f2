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
    sta::worst_slack_cmd max
    set pin [get_pins $pin_name]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals $clock $corner]} { return "" }
    expr {[dict get $arrivals $clock $corner] * 1e9}
}

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The SRAMs leave the tree while it is built, so that the builder neither
# balances them against the registers nor puts them on a macro tree of their
# own. They get branches of their own once it stands.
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

# The builder puts some tree buffers in a halo or above the core's top edge,
# and the legalizer moved them up to 303 um, so they are moved out first as
# in placement.
move_out_of_blockages

# The builder also moves each clock gate to the centre of its registers,
# often over a macro, and the move out of a blockage then takes the gate
# toward its enable logic. In run 07 and the first trials, the filter's gate
# so drove 590 um of wire to the first buffer of its tree, and its port
# registers were clocked 0.55 ns after the mean. Each gate is put beside
# that first buffer, where a strong tree buffer drives the long wire.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate} continue
    set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm getInst
    }]
    if {[llength $loads] != 1} continue
    lassign [[lindex $loads 0] getLocation] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth]}] $y
}
detailed_placement
estimate_parasitics -placement

set handle [open $output/clock_tree.rpt w]
foreach clock {clk aclk} {
    puts $handle [format "%-28s %8.3f ns slow %8.3f ns fast" "$clock tree insertion" \
        [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
}

# ------------------------------------------------------------------------------
# Clock net split
# ------------------------------------------------------------------------------

# The tree builder skips the upper levels over a compact group of sinks (the
# register file's root drove 32 leaf buffers), and hangs a few registers on
# trunk nets beyond a macro row from their driver. A net with more than 8
# loads has all of them split, and a trunk only its registers more than
# 250 um away. The loads are halved along the larger spread until each group
# holds at most 8 within 150 um, and each group gets a buffer at its centre.
set split_count 0
set split_master [[ord::get_db] findMaster sg13g2_buf_16]

proc load_groups {loads} {
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] <= 8 && [um [expr {$x_spread + $y_spread}]] <= 150} { return [list $loads] }
    set sorted [lsort -integer -index [expr {$x_spread >= $y_spread ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [load_groups [lrange $sorted 0 $half-1]] [load_groups [lrange $sorted $half end]]
}

proc split_clock_net {net} {
    global split_count split_master
    set block [ord::get_db_block]
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    set loads {}
    set far {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] - x y
        lappend loads [list $iterm $x $y]
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} continue
        if {[um [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > 250} { lappend far [list $iterm $x $y] }
    }
    if {[llength $loads] > 8} {
        set moved $loads
    } elseif {[llength $far]} {
        set moved $far
    } else {
        return
    }
    foreach group [load_groups $moved] {
        set buffer [odb::dbInst_create $block $split_master clock_split_$split_count]
        set branch [odb::dbNet_create $block clock_split_net_$split_count]
        $branch setSigType CLOCK
        incr split_count
        set x 0
        set y 0
        foreach load $group {
            lassign $load iterm load_x load_y
            $iterm disconnect
            $iterm connect $branch
            incr x $load_x
            incr y $load_y
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
    }
}

set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
    set driver [[[$net getFirstOutput] getInst] getMaster]
    if {[string match sg13g2_buf_* [$driver getName]] || [string match *lgcp* [$driver getName]]} {
        lappend clock_nets $net
    }
}
foreach net $clock_nets { split_clock_net $net }
detailed_placement
estimate_parasitics -placement
puts $handle [format "%-28s %8d" "clock split buffers" $split_count]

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
# SRAM clock branches
# ------------------------------------------------------------------------------

# Each SRAM gets a branch of its own from a root buffer at the clk port, so
# that no tree net carries a long wire to a macro. A branch runs up the
# channel between the c0 and c1 columns and then along the macro's pin edge,
# with a repeater every 400 um, which keeps its slew near 60 ps with the
# extracted wire RC. Delay buffers then go in ahead of the last repeater
# until the SRAM clocks sram_clock_lead ahead of its own registers. The read
# path (6.4 to 6.7 ns from A_CLK at the slow corner) gains that lead, and
# A_DIN's hold of up to 1.05 ns needs it, while the address and write data
# have time to spare. With a repeater every 200 um, the LLR SRAM at the top
# edge led the mapper's registers by only 0.38 ns.
set sram_clock_lead 0.5
set lead_window     0.08
set repeater_pitch  400.0
set branch_master   [[ord::get_db] findMaster sg13g2_buf_8]
set delay_master    [[ord::get_db] findMaster sg13g2_buf_2]

set clk_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y [expr {[$port_box yMax] + 20 * [$block getDbUnitsPerMicron]}]

set sram_root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] sram_clock_root]
set sram_trunk [odb::dbNet_create $block sram_clock_trunk]
$sram_trunk setSigType CLOCK
[$sram_root findITerm A] connect $clk_net
[$sram_root findITerm X] connect $sram_trunk
$sram_root setLocation $root_x $root_y
$sram_root setPlacementStatus PLACED

# Middle of the channel between the c0 and c1 columns
set c0_box [[$block findInst u_sram_c0a.u_macro] getBBox]
set c1_box [[$block findInst u_sram_c1a.u_macro] getBBox]
set channel_x [expr {([$c0_box xMax] + [$c1_box xMin]) / 2}]

proc branch_buffer {name master input x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return $output
}

# The lead is taken against the mean of the SRAM's own registers, the ones
# that capture A_DOUT and those that drive its other pins directly, because
# the read setup and the A_DIN hold depend on those alone.
proc sram_registers {sram} {
    set pins {}
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set register [$other getInst]
            if {$register eq $sram || ![[$register getMaster] isSequential]} continue
            if {![expr {[$iterm isOutputSignal] ? [$other isInputSignal] : [$other isOutputSignal]}]} continue
            set pin [$register getName]/CLK
            if {[clock_arrival $pin clk slow] ne ""} { lappend pins $pin }
        }
    }
    lsort -unique $pins
}

proc register_mean {pins corner} {
    set arrivals {}
    foreach pin $pins {
        set arrival [clock_arrival $pin clk $corner]
        if {$arrival ne ""} { lappend arrivals $arrival }
    }
    if {![llength $arrivals]} { error "no clk arrival at any of [llength $pins] registers at the $corner corner" }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

proc sram_lead {sram {corner slow}} {
    set pins [dict get $::sram_pins [$sram getName]]
    expr {[register_mean $pins $corner] - [clock_arrival [$sram getName]/A_CLK clk $corner]}
}

set sram_branch {}
set sram_pins {}
foreach inst $srams {
    set pins [sram_registers $inst]
    if {![llength $pins]} { error "[$inst getName] has no register on its pins" }
    dict set sram_pins [$inst getName] $pins
}
foreach inst $srams {
    regexp {u_sram_([a-z0-9]+)} [$inst getName] -> role
    set clock_pin [$inst findITerm A_CLK]
    lassign [$clock_pin getAvgXY] - pin_x pin_y
    set edge_y [expr {[$inst getOrient] eq "MX" ? $pin_y + 10000 : $pin_y - 10000}]

    # Waypoints up the channel and along the pin edge
    set points [list [list $root_x $root_y] [list $channel_x $root_y] [list $channel_x $edge_y] [list $pin_x $edge_y]]
    set length 0.0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        set length [expr {$length + [um [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]]}]
    }
    set repeaters [expr {max(1, int(ceil($length / $repeater_pitch)))}]

    set net $sram_trunk
    set walked 0.0
    set step [expr {$length / $repeaters}]
    for {set index 1} {$index <= $repeaters} {incr index} {
        set goal [expr {$index * $step}]
        set covered 0.0
        foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
            set piece [um [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]]
            if {$covered + $piece >= $goal || $to eq [lindex $points end]} {
                set fraction [expr {$piece > 0 ? min(1.0, ($goal - $covered) / $piece) : 1.0}]
                set x [expr {[lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0])}]
                set y [expr {[lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1])}]
                break
            }
            set covered [expr {$covered + $piece}]
        }
        set net [branch_buffer sram_clock_${role}_$index $branch_master $net $x $y]
    }
    set last_net $net
    $clock_pin connect $last_net
    detailed_placement -incremental
    estimate_parasitics -placement

    # Delay buffers ahead of the last repeater
    set last_repeater [[$last_net getFirstOutput] getInst]
    set delays 0
    while {[sram_lead $inst] > $sram_clock_lead + $lead_window} {
        if {$delays == 40} { error "[$inst getName] still leads by [format %.3f [sram_lead $inst]] ns" }
        set input_iterm [$last_repeater findITerm A]
        set upstream [$input_iterm getNet]
        lassign [$last_repeater getLocation] x y
        $input_iterm disconnect
        set delayed [branch_buffer sram_clock_${role}_delay_$delays $delay_master $upstream \
            [expr {$x - 15000 * (($delays % 6) - 3)}] [expr {$y + ([$inst getOrient] eq "MX" ? 1 : -1) * 8000 * (1 + $delays / 6)}]]
        $input_iterm connect $delayed
        incr delays
        detailed_placement -incremental
        estimate_parasitics -placement
    }
    set lead [sram_lead $inst]
    if {$lead < $sram_clock_lead - $lead_window} {
        error "[$inst getName] leads by only [format %.3f $lead] ns after $repeaters repeaters"
    }
    dict set sram_branch [$inst getName] [list $repeaters $delays [format %.0f $length]]
}

detailed_placement
estimate_parasitics -placement

puts $handle ""
puts $handle [format "%-22s %8s %9s %7s %9s %8s %8s" "SRAM" "branch" "repeaters" "delays" "registers" "lead" "lead"]
puts $handle [format "%-22s %8s %9s %7s %9s %8s %8s" "" "um" "" "" "" "slow" "fast"]
foreach inst $srams {
    set name [$inst getName]
    lassign [dict get $sram_branch $name] repeaters delays length
    puts $handle [format "%-22s %8s %9d %7d %9d %8.3f %8.3f" $name $length $repeaters $delays \
        [llength [dict get $sram_pins $name]] [sram_lead $inst slow] [sram_lead $inst fast]]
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
