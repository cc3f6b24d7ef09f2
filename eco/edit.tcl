# ==============================================================================
# edit.tcl    New logic of release 1.1 in the routed 1.0 block
# ==============================================================================

source flow/setup.tcl

set start_db   $::env(ECO_START)
set cones      $::env(ECO_CONES)
set chains_in  $::env(ECO_CHAINS)
set output     $build_root/edit
file mkdir $output $build_root/route $build_root/place

open_stage edit $start_db
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source $cones

set handle [open $output/[expr {[info exists ::env(ECO_WIRED)] ? "wired" : "edit"}].rpt w]
puts $handle "[file tail $start_db] with [file tail $cones]"

# ------------------------------------------------------------------------------
# Frozen 1.0 cells
# ------------------------------------------------------------------------------

# Every 1.0 cell keeps its place through this stage and the repair rounds
# after it, which legalize only what is not locked.
remove_fillers
set frozen [$block getInsts]
foreach inst $frozen { $inst setPlacementStatus LOCKED }
puts $handle [format "%-28s %6d" "1.0 cells frozen" [llength $frozen]]

proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    lsort $pins
}

set before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set before [$net getName] [net_signature $net] }
}

proc unloaded_cells {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        set outputs 0
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { incr loaded }
        }
        if {$outputs && !$loaded && ![[$inst getMaster] isBlock]} { lappend names [$inst getName] }
    }
    lsort $names
}
set unloaded_before [unloaded_cells]

global_route -start_incremental

# ------------------------------------------------------------------------------
# Sources of the new logic
# ------------------------------------------------------------------------------

# The database keeps the netlist's brackets in names escaped.
proc db_name {name} { string map {[ \\[ ] \\]} $name }

# A 1.0 net is named by its driver, so buffers that repair put behind it do
# not matter. The first candidate whose driver is still in the block is used.
proc old_net {candidates} {
    set block [ord::get_db_block]
    foreach candidate $candidates {
        lassign $candidate kind name pin
        if {$kind eq "port"} {
            set net [[$block findBTerm $name] getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                return [[[[lindex $loads 0] getInst] findITerm X] getNet]
            }
            return $net
        }
        set inst [$block findInst [db_name $name]]
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { return $net }
    }
    error "no 1.0 net for $candidates"
}

set new_nets {}
proc new_net {name} {
    global new_nets
    if {![dict exists $new_nets $name]} {
        set net_name [expr {[regexp {^u_(regs|seq)\.} $name] ? $name : "eco_net_[string trim $name _]"}]
        dict set new_nets $name [odb::dbNet_create [ord::get_db_block] [db_name $net_name]]
    }
    dict get $new_nets $name
}

set tie_count 0
proc tie_net {value near} {
    global tie_count
    set master [[ord::get_db] findMaster [expr {$value ? [lindex $::tie_high 0] : [lindex $::tie_low 0]}]]
    set tie [odb::dbInst_create [ord::get_db_block] $master "[$near getName]_tie_$tie_count"]
    set net [odb::dbNet_create [ord::get_db_block] "eco_tie_net_$tie_count"]
    incr tie_count
    [$tie findITerm [expr {$value ? [lindex $::tie_high 1] : [lindex $::tie_low 1]}]] connect $net
    lappend ::added $tie
    return $net
}

proc source_net {source near} {
    lassign $source kind value
    switch $kind {
        new { return [new_net $value] }
        tie { return [tie_net $value $near] }
        old { return [old_net $value] }
    }
    error "unknown source $source"
}

# ------------------------------------------------------------------------------
# New cells
# ------------------------------------------------------------------------------

# Registers become scan flip-flops, as scan_replace made every 1.0 register,
# and keep their names, so that equivalence pairs them with the RTL.
set added {}
set registers {}
foreach cell $eco_cells {
    lassign $cell name master pins
    set scan [string match sg13g2_df* $master]
    if {$scan} { set master [string map {sg13g2_df sg13g2_sdf} $master] }
    set inst_name [expr {$scan ? $name : "eco_[string trim $name _]"}]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [db_name $inst_name]]
    if {$inst eq "NULL"} { error "could not create $inst_name of $master" }
    lappend added $inst
    if {$scan} { lappend registers $inst }
    foreach entry $pins {
        lassign $entry pin kind value
        if {$scan && $pin eq "CLK"} continue
        set net [expr {$kind eq "drives" ? [new_net $value] : [source_net [lrange $entry 1 end] $inst]}]
        [$inst findITerm $pin] connect $net
    }
}

# ------------------------------------------------------------------------------
# Changed registers and outputs
# ------------------------------------------------------------------------------

# The new cone takes the place of the old one at the register's data pin, or
# at the port buffer's input, ahead of any buffers that repair put there.
proc cone_input {iterm} {
    while 1 {
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} { return $iterm }
        set master [[[$driver getInst] getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} { return $iterm }
        set iterm [[$driver getInst] findITerm A]
    }
}

foreach connection $eco_connections {
    lassign $connection kind name source
    if {$kind eq "register"} {
        set inst [$block findInst [db_name $name]]
        if {$inst eq "NULL"} { error "no register $name in the 1.0 block" }
        set pin [cone_input [$inst findITerm D]]
    } else {
        set driver [[[$block findBTerm $name] getNet] getFirstOutput]
        set pin [cone_input [[$driver getInst] findITerm A]]
    }
    set old [[$pin getNet] getName]
    $pin disconnect
    $pin connect [source_net $source [$pin getInst]]
    puts $handle [format "%-28s %s/%s from %s" "reconnected" [[$pin getInst] getName] [[$pin getMTerm] getName] $old]
}

# ------------------------------------------------------------------------------
# Clock and scan chain
# ------------------------------------------------------------------------------

# The new registers of a unit join the chain of that unit's registers behind
# one of them whose clock net leaves room for them under the fanout limit of
# 8. They take that register's leaf clock net, so the chain keeps one clock
# and the new shift hops see no skew of their own.
proc pins_centre {insts} {
    set x 0
    set y 0
    set count 0
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {[$other_inst getPlacementStatus] ne "LOCKED"} continue
                lassign [$other getAvgXY] found other_x other_y
                if {!$found} continue
                incr x $other_x
                incr y $other_y
                incr count
            }
        }
    }
    if {!$count} { error "no placed pin shares a net with [llength $insts] cells" }
    list [expr {$x / $count}] [expr {$y / $count}]
}

lassign [pins_centre $added] centre_x centre_y
set chain_lasts {}
set chain_ends {}
set handle_in [open $chains_in]
set chain_lines [split [read $handle_in] \n]
close $handle_in
foreach line $chain_lines {
    if {[regexp {^chain\s+(\d+)\s.*first (\S+)\s+last (\S+)} $line -> chain first last]} {
        lappend chain_ends $first $last
        dict set chain_lasts $last $chain
    }
}

# The shift path out of a register, through any buffers, to the next
# scan input
proc shift_load {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} { return $iterm }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            if {[shift_load [[$inst findITerm X] getNet]] ne "NULL"} { return $iterm }
        }
    }
    return NULL
}

# The chain of a register, found by following the shift path to the last
# register of a chain
proc chain_of {inst} {
    global chain_lasts
    for {set hop 0} {$hop < 2000} {incr hop} {
        if {[dict exists $chain_lasts [$inst getName]]} { return [dict get $chain_lasts [$inst getName]] }
        set next [shift_load [[$inst findITerm Q] getNet]]
        while {$next ne "NULL" && [[$next getMTerm] getName] ne "SCD"} {
            set next [shift_load [[[$next getInst] findITerm X] getNet]]
        }
        if {$next eq "NULL"} break
        set inst [$next getInst]
    }
    error "no chain end found after [$inst getName]"
}

# New registers by unit, named by their instance prefix
set units {}
foreach inst $registers {
    dict lappend units [lindex [split [$inst getName] .] 0] $inst
}

set grown {}
dict for {unit members} $units {
    set related $members
    foreach inst $added {
        if {$inst in $members} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach other [$net getITerms] {
                if {[$other getInst] in $members} { lappend related $inst }
            }
        }
    }
    lassign [pins_centre [lsort -unique $related]] unit_x unit_y

    set neighbour NULL
    set distance inf
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match $unit.* $name] || [$inst findITerm SCD] eq "NULL" || $name in $chain_ends} continue
        if {$inst in $registers} continue
        set clock [[$inst findITerm CLK] getNet]
        if {[llength [$clock getITerms]] + [llength $members] > 9} continue
        lassign [$inst getLocation] x y
        set here [expr {abs($x - $unit_x) + abs($y - $unit_y)}]
        if {$here < $distance} {
            set distance $here
            set neighbour $inst
        }
    }
    if {$neighbour eq "NULL"} { error "no register of $unit has room on its clock net" }
    set clock_net [[$neighbour findITerm CLK] getNet]
    set enable_net [[$neighbour findITerm SCE] getNet]
    set chain [chain_of $neighbour]
    dict incr grown $chain [llength $members]
    puts $handle [format "%-28s %s, chain %d, clock %s with %d loads" "chain neighbour" [$neighbour getName] $chain \
        [$clock_net getName] [llength [$clock_net getITerms]]]

    set previous [[$neighbour findITerm Q] getNet]
    set next [shift_load $previous]
    if {$next eq "NULL"} { error "no shift path out of [$neighbour getName]" }
    $next disconnect
    foreach inst $members {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SCE] connect $enable_net
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    $next connect $previous
}

# The chain report of 1.0 with the new lengths of the chains that grew
set chain_report [open $build_root/place/scan_chains.rpt w]
foreach line $chain_lines {
    if {[regexp {^chain\s+(\d+)\s+\S+\s+(\d+) flops} $line -> chain count] && [dict exists $grown $chain]} {
        regsub {(\d+) flops} $line "[expr {$count + [dict get $grown $chain]}] flops" line
    }
    if {$line ne ""} { puts $chain_report $line }
}
close $chain_report

# ------------------------------------------------------------------------------
# Fanout
# ------------------------------------------------------------------------------

# A 1.0 net that the new loads take past the fanout limit of 8 gets a buffer
# of its own, which drives the new loads and the 1.0 loads nearest to them,
# so that the 1.0 driver keeps 8 loads.
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { lappend loads $iterm } }
    return $loads
}

set fanout_buffers 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set loads [net_loads $net]
    set count [expr {[llength $loads] + [llength [$net getBTerms]]}]
    if {$count <= 8} continue
    set new {}
    set old {}
    foreach iterm $loads {
        if {[[$iterm getInst] getPlacementStatus] eq "LOCKED"} { lappend old $iterm } else { lappend new $iterm }
    }
    if {![llength $new]} continue
    if {[catch {pins_centre [lmap iterm $new { $iterm getInst }]} place]} { set place [list $centre_x $centre_y] }
    lassign $place x y
    set ranked {}
    foreach iterm $old {
        lassign [$iterm getAvgXY] - pin_x pin_y
        lappend ranked [list [expr {abs($pin_x - $x) + abs($pin_y - $y)}] $iterm]
    }
    set moved $new
    foreach entry [lsort -integer -index 0 $ranked] {
        if {$count - [llength $moved] + 1 <= 8} break
        lappend moved [lindex $entry 1]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] eco_fanout_buffer_$fanout_buffers]
    set local [odb::dbNet_create $block eco_fanout_net_$fanout_buffers]
    incr fanout_buffers
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $local
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $local
    lappend added $buffer
    puts $handle [format "%-28s %s, %d of %d loads moved" "fanout buffer" [$net getName] [llength $moved] $count]
}

# The wired netlist, before placement, is all that the planted fault of the
# sign-off configuration needs.
if {[info exists ::env(ECO_WIRED)]} {
    close $handle
    write_db $::env(ECO_WIRED)
    exit
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Each new cell starts at the centre of the frozen pins that share its nets
# and is legalized into the free sites nearest to it.
set starts {}
foreach inst $added {
    if {[catch {pins_centre [list $inst]} place]} { set place [list $centre_x $centre_y] }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
    lappend starts $place
}
connect_supplies
detailed_placement
check_placement -verbose

set moved 0
foreach inst $added place $starts {
    lassign [$inst getLocation] x y
    set moved [expr {max($moved, abs($x - [lindex $place 0]) + abs($y - [lindex $place 1]))}]
}
puts $handle [format "%-28s %6d" "cells added" [llength $added]]
puts $handle [format "%-28s %6.1f um" "largest legalization move" [expr {$moved / double($dbu)}]]

# ------------------------------------------------------------------------------
# Routing of the new and touched nets
# ------------------------------------------------------------------------------

set touched_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    dict set touched_nets $name 1
}
puts $handle [format "%-28s %6d" "nets to route" [dict size $touched_nets]]

set unloaded [unloaded_cells]
set freed {}
foreach name $unloaded { if {$name ni $unloaded_before} { lappend freed $name } }
puts $handle [format "%-28s %6d  %s" "1.0 cells left without load" [llength $freed] $freed]

global_route -end_incremental -congestion_report_file $output/congestion.rpt
filler_placement $fill_cells
check_placement -verbose
connect_supplies
check_supplies
detailed_route -output_drc $output/route_drc.rpt -verbose 1
puts $handle [format "%-28s %6d" "antennas" [repair_routed_antennas $output]]

# The repair rounds may buffer and resize only on the nets of the ECO, which
# are the new and touched nets and those of the new cells and diodes. A 1.0
# cell kept under dont_touch would stop repair_design where it buffers ahead
# of that cell's pin (RSZ-3006), so the 1.0 nets are kept instead.
set kept 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched_nets [$net getName]]} continue
    set new 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getPlacementStatus] ne "LOCKED"} { set new 1 }
    }
    if {!$new} {
        $net setDoNotTouch 1
        incr kept
    }
}
puts $handle [format "%-28s %6d" "1.0 nets kept from repair" $kept]
close $handle

save_stage route
