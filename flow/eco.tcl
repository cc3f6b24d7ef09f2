# ==============================================================================
# eco.tcl    Timing and electrical repair on the routed block
# ==============================================================================

source flow/setup.tcl

# Each round is a session with one corner loaded, as at sign-off, and the
# constraints are read after the extracted parasitics, so that the port
# budgets take the register at the extracted mean clock arrival. Rounds at
# the slow corner repair setup, slew, load and hold, rounds at the fast
# corner hold only. A report session repairs nothing.
set round  $::env(ECO_ROUND)
set corner $::env(ECO_CORNER)
set source_db $::env(ECO_SOURCE)
set target_db [expr {$round eq "report" ? "" : $::env(ECO_TARGET)}]
set output $build_root/eco
file mkdir $output

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $libs($corner) { read_liberty $lib }
read_db $source_db
set_thread_count $threads
set_design_rc $corner
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# Extraction rewrites wires, so it runs in a session of its own, once for
# each database. The make target empties the folder first.
set parasitics $output/[file rootname [file tail $source_db]]
if {![file exists $parasitics/$corner.spef]} {
    set ::env(EXTRACT_ODB) $source_db
    set ::env(EXTRACT_DIR) $parasitics
    exec openroad -no_init -threads 1 -exit flow/extract.tcl > $parasitics.extract.log 2>@1
}
read_spef $parasitics/$corner.spef

set ::clock_tree_built 1
read_sdc $func_sdc
set_dont_use $dont_use

proc slack_line {handle label} {
    if {$::corner eq "slow"} {
        puts $handle [format "%-24s %-12s %8.3f ns  TNS %9.3f ns" $label "setup slow" \
            [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
    }
    puts $handle [format "%-24s %-12s %8.3f ns  TNS %9.3f ns" $label "hold $::corner" \
        [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
}

proc electrical_misses {report} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
    set channel [open $report]
    set count [llength [regexp -all -inline {VIOLATED} [read $channel]]]
    close $channel
    return $count
}

set name [expr {$round eq "report" ? "final_$corner" : "round_$round"}]
set handle [open $output/$name.rpt w]
puts $handle "[file tail $source_db], $corner corner, parasitics $parasitics/$corner.spef"
slack_line $handle "before"
set electrical [electrical_misses $output/electrical_$name.rpt]
puts $handle [format "%-24s %-12s %8d" "before" "electrical" $electrical]
foreach clock {clk aclk} {
    set insertion($clock) [mean_clock_arrival $clock]
    puts $handle [format "%-24s %-12s %8.3f ns" "before" "$clock mean" $insertion($clock)]
}
flush $handle

# ------------------------------------------------------------------------------
# Report session
# ------------------------------------------------------------------------------

if {$round eq "report"} {
    close $handle
    set paths $output/final_${corner}_paths.rpt
    report_checks -path_delay [expr {$corner eq "slow" ? "max" : "min"}] -group_path_count 20 \
        -sort_by_slack -format end -digits 3 > $paths
    report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end -digits 3 >> $paths
    exit
}

# ------------------------------------------------------------------------------
# Procedures of a round
# ------------------------------------------------------------------------------

# Each net's pins with their cells and places, so that the nets that a
# round touches can be found and rerouted.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    lsort $pins
}

# Pins left over a slew or load limit after routing get a buffer of their
# own, one for every 8 pins of a net. An SRAM pin over the macros' 0.6 ns
# slew or 64 fF load limit gets it just outside the halo on the pin's edge,
# ahead of inputs and behind an output. A cell's pin gets a buffer beside
# its net's driver that drives the loads more than 150 um away. repair_design
# left both kinds, and the buffers are kept from timing repair, which would
# take them out again, so a later round leaves them as they are.
proc buffer_far_pins {report round} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster sg13g2_buf_8]

    # Loads to move behind a new buffer, by net and place
    set channel [open $report]
    set groups {}
    while {[gets $channel line] >= 0} {
        if {![regexp {^(\S+)/(\S+)\s.*VIOLATED} $line -> name pin]} continue
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        if {$inst eq "NULL"} { error "no instance $name in the database" }
        if {[$inst isDoNotTouch]} continue
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        if {[[$inst getMaster] isBlock]} {
            set step [expr {45.0 * $units * ([$inst getOrient] eq "MX" ? 1 : -1)}]
            lassign [$iterm getAvgXY] - pin_x pin_y
            set kind [expr {[$iterm isInputSignal] ? "input" : "output"}]
            dict lappend groups [list [$net getName] $name $kind $step] [list $iterm $pin_x $pin_y [$inst getName]/$pin]
            continue
        }
        lassign [$driver getAvgXY] - driver_x driver_y
        foreach load [$net getITerms] {
            if {$load eq $driver || [[$load getInst] isDoNotTouch]} continue
            lassign [$load getAvgXY] - x y
            if {[expr {abs($x - $driver_x) + abs($y - $driver_y)}] > 150 * $units} {
                set load_name [[$load getInst] getName]/[[$load getMTerm] getName]
                dict lappend groups [list [$net getName] [[$driver getInst] getName] driver 0] [list $load $driver_x $driver_y $load_name]
            }
        }
    }
    close $channel

    set count 0
    set buffers {}
    dict for {key pins} $groups {
        lassign $key net_name - kind step
        set net [$block findNet $net_name]

        # The loads are taken in the order of their names. A handle holds the
        # object's address, which changes from run to run, so sorting by it
        # gave each buffer a different share of a net's loads in each run.
        set pins [lsort -unique -index 3 $pins]
        for {set first 0} {$first < [llength $pins]} {incr first 8} {
            set group [lrange $pins $first [expr {$first + 7}]]
            set buffer [odb::dbInst_create $block $master far_buffer_${round}_$count]
            set local [odb::dbNet_create $block far_buffer_net_${round}_$count]
            incr count
            lassign [lindex $group 0] - x y
            foreach pin $group {
                set iterm [lindex $pin 0]
                $iterm disconnect
                $iterm connect $local
            }

            # An SRAM output moves behind its buffer, loads move after theirs
            if {$kind eq "output"} {
                [$buffer findITerm A] connect $local
                [$buffer findITerm X] connect $net
            } else {
                [$buffer findITerm A] connect $net
                [$buffer findITerm X] connect $local
            }
            $buffer setLocation [expr {int($x)}] [expr {int($y + $step)}]
            $buffer setPlacementStatus PLACED
            lappend buffers [$buffer getName]
        }
    }

    # Supplies first, since a cell under dont_touch takes no new connection
    connect_supplies
    foreach name $buffers { set_dont_touch [get_cells $name] }
    return $count
}

# ------------------------------------------------------------------------------
# Repair round
# ------------------------------------------------------------------------------

set before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before [$net getName] [net_signature $net]
}
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

remove_fillers
global_route -start_incremental

# aclk balance
# The tree step balances aclk against clk on placement estimates. The rest
# is set here on the extracted block at the slow corner: a buffer of about
# 0.13 ns is added behind the last aclk delay buffer, or one of those is
# taken out, for each 0.13 ns that aclk's mean insertion is off clk's, once
# it is more than 30 ps off.
if {$corner eq "slow"} {
    set step 0.13
    set offset [expr {$insertion(aclk) - $insertion(clk)}]
    set count [expr {int(round(abs($offset) / $step))}]
    if {abs($offset) <= 0.03} { set count 0 }
    set delays {}
    foreach inst [$block getInsts] {
        if {[string match aclk_delay_* [$inst getName]]} { lappend delays [$inst getName] }
    }
    set delays [lsort -dictionary $delays]
    if {$count && $offset < 0} {
        set last [$block findInst [lindex $delays end]]
        for {set index 0} {$index < $count} {incr index} {
            set net [[$last findITerm X] getNet]
            set location [lmap value [$last getLocation] { expr {$value / double([$block getDbUnitsPerMicron])} }]
            insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
                -buffer_name aclk_balance_${round}_$index -location $location

            # insert_buffer appends a number to the name that it is given
            set last NULL
            foreach inst [$block getInsts] {
                if {[string match aclk_balance_${round}_${index}* [$inst getName]]} { set last $inst }
            }
            if {$last eq "NULL"} { error "no aclk balance buffer aclk_balance_${round}_$index after insert_buffer" }
        }
    } elseif {$count} {
        if {$count > [llength $delays]} { error "aclk is [format %.3f $offset] ns late with [llength $delays] delay buffers" }
        remove_buffers {*}[lrange $delays end-[expr {$count - 1}] end]
    }
    puts $handle [format "%-24s %-12s %8d" "round $round" "aclk buffers" [expr {$offset < 0 ? $count : -$count}]]

    set far_buffers [buffer_far_pins $output/electrical_$name.rpt $round]
    puts $handle [format "%-24s %-12s %8d" "round $round" "far buffers" $far_buffers]
    # The margins cover the round's own rerouting, which left noise[9]_reg/Q
    # 0.4 fF over its limit after a repair with 10% in run 07.
    repair_design -slew_margin 20 -cap_margin 20

    # After the first round, timing repair sizes and swaps only, because
    # rebuffering met nets whose incremental global route had lost pins
    # (RSZ-0074).
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 10 -verbose \
        {*}[expr {$round > 1 ? "-skip_buffering" : ""}]
}

# Hold is repaired with the scan enable free, so that shift paths keep
# their margin too.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.03 -verbose
set_case_analysis 0 [get_ports scan_en]

# Only new and resized cells are legalized.
set locked {}
foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {![dict exists $masters $inst_name] || [dict get $masters $inst_name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
move_out_of_blockages
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set net_name [$net getName]
    if {[dict exists $before $net_name] && [dict get $before $net_name] eq [net_signature $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr touched
}
puts $handle [format "%-24s %-12s %8d" "round $round" "nets rerouted" $touched]

global_route -end_incremental -congestion_report_file $output/congestion_$round.rpt

filler_placement $fill_cells
check_placement -verbose
connect_supplies
check_supplies

# A round with nothing to change leaves the wires as they are.
if {$touched} {
    detailed_route -output_drc $output/route_drc_$round.rpt -verbose 1
}
puts $handle [format "%-24s %-12s %8d" "round $round" "antennas" [repair_routed_antennas $output]]
close $handle

write_db $target_db
