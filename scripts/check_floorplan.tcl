# ==============================================================================
# check_floorplan.tcl    Outline, pin, macro and scan rules of the block
# ==============================================================================

source flow/setup.tcl
source flow/scan.tcl

set floorplan_db [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$build_root/floorplan/floorplan.odb"}]
set checked_db   [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$build_root/place/place.odb"}]
set report       [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$build_root/check/floorplan.rpt"}]

set target_utilization 53.0
set utilization_margin 1.0
set aspect             1.4
set notch_width        0.40
set notch_height       0.45
set outline_margin     0.01
set min_halo           40.0
set allowed_orients    {R0 MX}
set top_signal_layer   Metal5

file mkdir [file dirname $report]
set handle [open $report w]
set failures 0

proc note {text} {
    puts $::handle $text
    puts $text
}

proc fail {text} {
    incr ::failures
    note "FAIL  $text"
}

# ------------------------------------------------------------------------------
# Geometry helpers
# ------------------------------------------------------------------------------

proc um {value} { expr {$value / 1000.0} }

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc polygon_points {polygon} {
    set vector [$polygon getPoints]
    set points {}
    for {set i 0} {$i < [$vector size]} {incr i} {
        set point [$vector get $i]
        lappend points [list [um [$point getX]] [um [$point getY]]]
    }
    return $points
}

proc polygon_area {points} {
    set sum 0.0
    set count [llength $points]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $points $i] x1 y1
        lassign [lindex $points [expr {($i + 1) % $count}]] x2 y2
        set sum [expr {$sum + $x1 * $y2 - $x2 * $y1}]
    }
    expr {abs($sum) / 2.0}
}

# Interiors overlap; boxes that only touch do not.
proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax2 > $bx1 + 0.001 && $ax1 < $bx2 - 0.001 && $ay2 > $by1 + 0.001 && $ay1 < $by2 - 0.001}
}

proc grow {box amount} {
    lassign $box x1 y1 x2 y2
    list [expr {$x1 - $amount}] [expr {$y1 - $amount}] [expr {$x2 + $amount}] [expr {$y2 + $amount}]
}

proc inside {inner outer} {
    lassign $inner ix1 iy1 ix2 iy2
    lassign $outer ox1 oy1 ox2 oy2
    expr {$ix1 >= $ox1 - 0.001 && $iy1 >= $oy1 - 0.001 && $ix2 <= $ox2 + 0.001 && $iy2 <= $oy2 + 0.001}
}

# The L as its bounding box and the missing upper right corner.
proc l_shape {points} {
    set xs [lsort -real -unique [lmap point $points { lindex $point 0 }]]
    set ys [lsort -real -unique [lmap point $points { lindex $point 1 }]]
    set x1 [lindex $xs 0]
    set x2 [lindex $xs end]
    set y1 [lindex $ys 0]
    set y2 [lindex $ys end]
    set corner {}
    foreach point $points {
        lassign $point x y
        if {$x > $x1 + 0.001 && $x < $x2 - 0.001 && $y > $y1 + 0.001 && $y < $y2 - 0.001} { set corner $point }
    }
    if {$corner eq "" || [lsearch -exact $points [list $x2 $y2]] >= 0} { return {} }
    lassign $corner nx ny
    list [list $x1 $y1 $x2 $y2] [list $nx $ny $x2 $y2]
}

proc instance_areas {block} {
    set cells 0.0
    set fill 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getName] in $::fill_cells} {
            set fill [expr {$fill + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    list $cells $fill $macros
}

# Metal layer and box of every segment and via of a routed net, a via on
# its upper layer
set wire_paths       [odb::dbWirePathItr]
set wire_path        [odb::dbWirePath]
set wire_path_shape  [odb::dbWirePathShape]

proc wire_shapes {wire} {
    set shapes {}
    $::wire_paths begin $wire
    while {[$::wire_paths getNextPath $::wire_path]} {
        while {[$::wire_paths getNextShape $::wire_path_shape]} {
            set shape [$::wire_path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set layer [$via getTopLayer]
            } else {
                set layer [$shape getTechLayer]
            }
            lappend shapes [list $layer [box_um [$shape getBox]]]
        }
    }
    return $shapes
}

# ------------------------------------------------------------------------------
# Floorplan reference
# ------------------------------------------------------------------------------

set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set block [[$floorplan getChip] getBlock]
set core_area [polygon_area [polygon_points [$block getCoreAreaPolygon]]]
lassign [instance_areas $block] cell_area - macro_area
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
note [format "utilization over the L at the floorplan  %6.2f %%  (cells %.0f um2, macros %.0f um2, core L %.0f um2)" \
    $utilization $cell_area $macro_area $core_area]
if {abs($utilization - $target_utilization) > $utilization_margin} {
    fail [format "utilization %.2f %% is outside %.0f +- %.0f %%" $utilization $target_utilization $utilization_margin]
}

# Every later stage keeps the macros where the floorplan put them, and the
# halos are the floorplan's macro boxes grown by the minimum halo.
set reference {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    dict set reference [$inst getName] [list [$inst getLocation] [$inst getOrient] [grow [box_um [$inst getBBox]] $min_halo]]
}
if {![dict size $reference]} { fail "the floorplan has no macros" }
odb::dbDatabase_destroy $floorplan

# ------------------------------------------------------------------------------
# Outline of the checked block
# ------------------------------------------------------------------------------

note "checked database  [file normalize $checked_db]"
read_db $checked_db
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set die_shape  [l_shape [polygon_points [$block getDieAreaPolygon]]]
set core_shape [l_shape [polygon_points [$block getCoreAreaPolygon]]]
if {![llength $die_shape] || ![llength $core_shape]} {
    fail "die or core is not an L with its notch at the upper right"
    close $handle
    exit 1
}
lassign $die_shape die_box notch
lassign $core_shape core_box core_notch
lassign $die_box - - die_width die_height
lassign $notch notch_x notch_y

set die_aspect [expr {$die_width / $die_height}]
set notch_share_x [expr {($die_width - $notch_x) / $die_width}]
set notch_share_y [expr {($die_height - $notch_y) / $die_height}]
note [format "die %.2f x %.2f um, aspect %.3f, notch %.2f x %.2f um (%.1f %% x %.1f %%)" \
    $die_width $die_height $die_aspect [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}] \
    [expr {100 * $notch_share_x}] [expr {100 * $notch_share_y}]]
if {abs($die_aspect / $aspect - 1.0) > $outline_margin} { fail "bounding box aspect $die_aspect is not $aspect" }
if {abs($notch_share_x - $notch_width) > $outline_margin} { fail "notch width is not [expr {100 * $notch_width}] % of the die" }
if {abs($notch_share_y - $notch_height) > $outline_margin} { fail "notch height is not [expr {100 * $notch_height}] % of the die" }

# ------------------------------------------------------------------------------
# Nothing in the notch
# ------------------------------------------------------------------------------

set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [box_um [$inst getBBox]] $notch]} { lappend intruders "cell [$inst getName]" }
}
foreach row [$block getRows] {
    if {[overlaps [box_um [$row getBBox]] $notch]} { lappend intruders "row [$row getName]" }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[overlaps [box_um $box] $notch]} { lappend intruders "pin [$bterm getName]" }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[overlaps [box_um $wire] $notch]} { lappend intruders "supply wire of [$net getName]"; break }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [wire_shapes $wire] {
        if {[overlaps [lindex $shape 1] $notch]} { lappend intruders "wire of [$net getName]"; break }
    }
}
note "objects in the notch  [llength $intruders]"
foreach intruder [lrange $intruders 0 9] { fail "in the notch: $intruder" }

# ------------------------------------------------------------------------------
# Pin edges
# ------------------------------------------------------------------------------

proc on_edge {box edge} {
    lassign $box x1 y1 x2 y2
    lassign $::notch notch_x notch_y
    switch $edge {
        left             { expr {abs($x1) < 0.001 && $y1 >= 0 && $y2 <= $::die_height} }
        bottom           { expr {abs($y1) < 0.001 && $x1 >= 0 && $x2 <= $::die_width} }
        notch_vertical   { expr {abs($x2 - $notch_x) < 0.001 && $y1 >= $notch_y && $y2 <= $::die_height} }
        notch_horizontal { expr {abs($y2 - $notch_y) < 0.001 && $x1 >= $notch_x && $x2 <= $::die_width} }
    }
}

set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set edge [expected_edge $name]
    set bpins [$bterm getBPins]
    if {![llength $bpins]} { fail "pin $name is not placed"; continue }
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
                fail "pin $name is on [$layer getName], above $top_signal_layer"
            }
            if {![on_edge [box_um $box] $edge]} { fail "pin $name is off the $edge edge at [box_um $box]" }
        }
    }
    incr pin_count
}
note "signal pins checked  $pin_count"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set allowed_box [grow $core_box [expr {-$min_halo}]]
foreach inst $macros {
    set name [$inst getName]
    set box [box_um [$inst getBBox]]
    if {[$inst getOrient] ni $allowed_orients} { fail "macro $name is placed [$inst getOrient], not one of $allowed_orients" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is not fixed ([$inst getPlacementStatus])" }
    if {![inside $box $allowed_box] || [overlaps [grow $box $min_halo] $core_notch]} {
        fail "macro $name is closer than $min_halo um to the core edge"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        if {[overlaps [grow $box $min_halo] [box_um [$other getBBox]]]} {
            fail "macros $name and [$other getName] are closer than $min_halo um"
        }
    }
    if {![dict exists $reference $name]} {
        fail "macro $name is not in the floorplan"
    } else {
        lassign [dict get $reference $name] location orient
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            fail "macro $name moved from [lmap value $location { format %.2f [um $value] }] $orient to [lmap value [$inst getLocation] { format %.2f [um $value] }] [$inst getOrient]"
        }
    }
    note [format "macro %-28s %-3s %s" $name [$inst getOrient] [lmap value $box { format %.2f $value }]]
}
foreach name [dict keys $reference] {
    if {[$block findInst $name] eq "NULL"} { fail "macro $name of the floorplan is missing" }
}

# ------------------------------------------------------------------------------
# Halos
# ------------------------------------------------------------------------------

# Every standard cell counts, fill, tree and eco buffers included
set halo_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [box_um [$inst getBBox]]
    dict for {name fixed} $reference {
        if {[overlaps $box [lindex $fixed 2]]} {
            lappend halo_cells "cell [$inst getName] ([[$inst getMaster] getName]) is in the halo of $name"
            break
        }
    }
}
note "standard cells in macro halos  [llength $halo_cells]"
foreach text [lrange $halo_cells 0 9] { fail $text }

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
if {[[$tech findLayer $max_signal_layer] getRoutingLevel] > $top_level} {
    fail "the flow routes signals up to $max_signal_layer, above $top_signal_layer"
}
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [wire_shapes $wire] {
        if {[[lindex $shape 0] getRoutingLevel] > $top_level} { incr high_wires; break }
    }
}
if {$high_wires} { fail "$high_wires signal nets have wires above $top_signal_layer" }
note "signal layers  $min_signal_layer to $max_signal_layer"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Repair, hold fixing and the eco stage put plain buffers and delay cells
# on the scan paths, so a chain is followed through every non-inverting
# single-input cell of the kit.
set scan_buffers {sg13g2_buf_* sg13g2_dlygate4sd*}

proc buffer_output {inst} {
    set master [[$inst getMaster] getName]
    foreach pattern $::scan_buffers {
        if {[string match $pattern $master]} { return [pin_net $inst X] }
    }
    return NULL
}

proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [buffer_output $inst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend loads $inst
        } elseif {$output ne "NULL"} {
            lappend loads {*}[scan_loads $output]
        }
    }
    return $loads
}

proc reaches_port {net name} {
    if {$name in [net_ports $net]} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set output [buffer_output [$iterm getInst]]
        if {$output ne "NULL" && [reaches_port $output $name]} { return 1 }
    }
    return 0
}

set flops [scan_flops]
set chained {}
for {set chain 0} {$chain < 8} {incr chain} {
    set input [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    set net $input
    while {$net ne "NULL"} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} break
        set inst [lindex $loads 0]
        if {$inst in $members} { fail "chain $chain loops at [$inst getName]"; break }
        lappend members $inst
        set net [pin_net $inst Q]
    }
    if {![llength $members]} { fail "chain $chain is not stitched"; continue }
    set last [lindex $members end]
    if {![reaches_port [pin_net $last Q] "scan_out\[$chain\]"]} { fail "chain $chain does not end on scan_out\[$chain\]" }
    set domains [lsort -unique [lmap inst $members { clock_source [pin_net $inst CLK] }]]
    if {[llength $domains] != 1} { fail "chain $chain mixes clocks $domains" }
    if {[llength $members] > $scan_max_length} { fail "chain $chain has [llength $members] flops" }
    set ports [net_ports [pin_net $last D]]
    if {"rst_n" in $ports || "aresetn" in $ports} { fail "chain $chain ends on a synchronizer's first stage [$last getName]" }
    note [format "chain %d  %-5s %5d flops" $chain [join $domains] [llength $members]]
    lappend chained {*}$members
}
set missing [expr {[llength $flops] - [llength [lsort -unique $chained]]}]
if {$missing} { fail "$missing scan flops are on no chain" }

# ------------------------------------------------------------------------------
# Utilization of the checked block
# ------------------------------------------------------------------------------

set core_area [polygon_area [polygon_points [$block getCoreAreaPolygon]]]
lassign [instance_areas $block] cell_area fill_area macro_area
note [format "utilization over the L as checked      %6.2f %%  (cells %.0f um2, macros %.0f um2, core L %.0f um2)" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
note [format "utilization over the L with fill       %6.2f %%  (fill %.0f um2)" \
    [expr {100.0 * ($cell_area + $fill_area + $macro_area) / $core_area}] $fill_area]

# ------------------------------------------------------------------------------
# Region density
# ------------------------------------------------------------------------------

foreach inst $macros {
    regexp {u_sram_([a-z0-9]+)} [$inst getName] -> role
    set macro_box($role) [box_um [$inst getBBox]]
}
lassign $core_notch core_notch_x core_notch_y
set lane_right [expr {[lindex $macro_box(c1a) 2] + $min_halo}]
set lower_bottom [lindex $macro_box(c0a) 1]
set lower_top [lindex $macro_box(c0a) 3]
set upper_bottom [lindex $macro_box(c0b) 1]

proc region {x y} {
    if {$y >= $::core_notch_y} { return "upper leg" }
    if {$x >= $::lane_right} { return "under the notch" }
    if {$y < $::lower_bottom} { return "bottom strip" }
    if {$y >= $::lower_top && $y < $::upper_bottom} { return "lane field" }
    return "correlation rows and MF channel"
}

set names {"upper leg" "lane field" "under the notch" "bottom strip" "correlation rows and MF channel"}
foreach name $names {
    set row_area($name) 0.0
    set placed_area($name) 0.0
}
foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] x1 y1 x2 y2
    set height [expr {$y2 - $y1}]
    set split [expr {max($x1, min($x2, $lane_right))}]
    foreach {from to} [list $x1 $split $split $x2] {
        if {$to <= $from} continue
        set name [region [expr {($from + $to) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
        set row_area($name) [expr {$row_area($name) + ($to - $from) * $height}]
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $fill_cells} continue
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    set name [region [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
    set placed_area($name) [expr {$placed_area($name) + ($x2 - $x1) * ($y2 - $y1)}]
}
note [format "%-34s %12s %12s %8s" region "cells um2" "rows um2" density]
foreach name $names {
    set density [expr {$row_area($name) > 0 ? 100.0 * $placed_area($name) / $row_area($name) : 0.0}]
    note [format "%-34s %12.0f %12.0f %7.1f%%" $name $placed_area($name) $row_area($name) $density]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

note [expr {$failures ? "FAILED  $failures rules broken" : "PASSED"}]
close $handle
exit [expr {$failures ? 1 : 0}]
