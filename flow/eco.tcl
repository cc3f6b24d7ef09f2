# ==============================================================================
# eco.tcl    Timing and electrical repair on the routed block
# ==============================================================================

source flow/setup.tcl

# The stage runs two rounds, each in a session of its own. The second round
# takes what the first one's new wires left.
set round  $::env(ECO_ROUND)
set output $build_root/eco
file mkdir $output
set source_db [expr {$round == 1 ? "$build_root/route/route.odb" : "$output/round_[expr {$round - 1}].odb"}]
set target_db [expr {$round == 2 ? "$output/eco.odb" : "$output/round_$round.odb"}]

open_stage eco $source_db
set ::clock_tree_built 1
read_sdc $func_sdc
set_dont_use $dont_use
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# The block is extracted as at sign-off, in a session of its own. The route
# stage's nominal extraction read the slow corner's setup about 0.35 ns short.
proc extract_corners {database output} {
    set ::env(EXTRACT_ODB) $database
    set ::env(EXTRACT_DIR) $output
    file mkdir $output
    exec openroad -no_init -threads 1 -exit flow/extract.tcl > $output/extract.log 2>@1
    foreach corner {slow fast} { read_spef -corner $corner $output/$corner.spef }
}

extract_corners $source_db $output/before_$round
set handle [open $output/timing_$round.rpt w]
report_corner_slack $handle "before round $round"
flush $handle
set electrical_before $output/electrical_before_$round.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $electrical_before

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

proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# Pins left over a slew or load limit after routing get a buffer of their
# own, one for every 8 pins of a net. An SRAM pin over the macros' 0.6 ns
# slew or 64 fF load limit gets it just outside the halo on the pin's edge,
# ahead of inputs and behind an output. The shared MF write data runs
# around the stacked MF banks, and some read registers sit across a macro
# row. A cell's pin gets a buffer beside its net's driver that drives the
# loads more than 150 um away, as a few lane registers sit across u_sram_c0b
# from their logic. repair_design left both kinds, and the buffers are kept
# from timing repair, which would take them out again, so the second round
# leaves the first round's buffers as they are.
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
            dict lappend groups [list [$net getName] $name $kind $step] [list $iterm $pin_x $pin_y]
            continue
        }
        lassign [$driver getAvgXY] - driver_x driver_y
        foreach load [$net getITerms] {
            if {$load eq $driver || [[$load getInst] isDoNotTouch]} continue
            lassign [$load getAvgXY] - x y
            if {[expr {abs($x - $driver_x) + abs($y - $driver_y)}] > 150 * $units} {
                dict lappend groups [list [$net getName] [[$driver getInst] getName] driver 0] [list $load $driver_x $driver_y]
            }
        }
    }
    close $channel

    set count 0
    set buffers {}
    dict for {key pins} $groups {
        lassign $key net_name - kind step
        set net [$block findNet $net_name]
        set pins [lsort -unique -index 0 $pins]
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

# Setup, hold, slew, load and fanout misses after a round
proc violations {report} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
    set electrical [llength [regexp -all -inline {VIOLATED} [read [set channel [open $report]]]]]
    close $channel
    set setup [expr {[sta::worst_slack_scene [sta::find_scene slow] max] < 0}]
    set hold  [expr {min([sta::worst_slack_scene [sta::find_scene slow] min], [sta::worst_slack_scene [sta::find_scene fast] min]) < 0}]
    expr {$setup + $hold + $electrical}
}

# ------------------------------------------------------------------------------
# Repair round
# ------------------------------------------------------------------------------

# The round repairs on the extracted block, legalizes only new and resized
# cells, reroutes the nets whose pins changed and is extracted again.
set before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before [$net getName] [net_signature $net]
}
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

remove_fillers
global_route -start_incremental

set far_buffers [buffer_far_pins $electrical_before $round]
repair_design -slew_margin 10 -cap_margin 10
# The second round sizes and swaps only, because rebuffering there met
# nets whose incremental global route had lost pins (RSZ-0074).
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 10 -verbose \
    {*}[expr {$round > 1 ? "-skip_buffering" : ""}]

# Hold is repaired with the scan enable free, so that shift paths keep
# their margin too.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.03 -verbose
set_case_analysis 0 [get_ports scan_en]

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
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
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr touched
}

global_route -end_incremental -congestion_report_file $output/congestion_$round.rpt

filler_placement $fill_cells
check_placement -verbose
connect_supplies
check_supplies

set_thread_count $threads
detailed_route -output_drc $output/route_drc.rpt -verbose 1
set antenna_violations [repair_routed_antennas $output]

write_db $target_db
extract_corners $target_db $output/after_$round
puts $handle [format "%-29s %8d" "round $round far-pin buffers" $far_buffers]
puts $handle [format "%-29s %8d" "round $round rerouted nets" $touched]
report_corner_slack $handle "after round $round"
puts $handle [format "%-29s %8d" "round $round antenna violations" $antenna_violations]
puts $handle [format "%-29s %8d" "round $round misses left" [violations $output/electrical_$round.rpt]]

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

close $handle
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format end -digits 3 >> $output/timing_$round.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -format end -digits 3 >> $output/timing_$round.rpt
