# ==============================================================================
# break_floorplan.tcl    Damaged database copies for the floorplan check
# ==============================================================================

source flow/setup.tcl

set case   [expr {[info exists ::env(BREAK_CASE)] ? $::env(BREAK_CASE) : "orient"}]
set source [expr {[info exists ::env(BREAK_SOURCE)] ? $::env(BREAK_SOURCE) : "$build_root/place/place.odb"}]
set target [expr {[info exists ::env(BREAK_TARGET)] ? $::env(BREAK_TARGET) : "$build_root/check/broken.odb"}]

read_db $source
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set victim $inst }
}
lassign [$victim getLocation] x y

switch $case {
    orient {
        $victim setPlacementStatus PLACED
        $victim setOrient R90
        $victim setLocation $x $y
        $victim setPlacementStatus FIRM
        puts "turned [$victim getName] to [$victim getOrient]"
    }
    shift {
        set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
        $victim setPlacementStatus PLACED
        $victim setLocation $x [expr {$y + $row_height}]
        $victim setPlacementStatus FIRM
        puts "moved [$victim getName] up one row to [$victim getLocation]"
    }
    halo {
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![$master isBlock] && [$master getName] ni $fill_cells} { set cell $inst; break }
        }
        set box [$victim getBBox]
        set depth [expr {20 * [$block getDbUnitsPerMicron]}]
        $cell setPlacementStatus PLACED
        $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + $depth}]
        puts "moved [$cell getName] to [$cell getLocation], 20 um above [$victim getName]"
    }
    default {
        error "no damage named $case"
    }
}

file mkdir [file dirname $target]
write_db $target
