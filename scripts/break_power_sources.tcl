# ==============================================================================
# break_power_sources.tcl    Grid copy with one VDD TopMetal1 strap removed
# ==============================================================================

source flow/setup.tcl

set odb    $::env(POWER_ODB)
set broken $::env(POWER_BROKEN)

read_db $odb
set block [ord::get_db_block]

# Leftmost VDD strap
set victim ""
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
        if {$victim eq "" || [$box xMin] < [$victim xMin]} { set victim $box }
    }
}
if {$victim eq ""} {
    puts "break_power_sources: error: VDD has no TopMetal1 strap"
    exit 1
}

set x [expr {([$victim xMin] + [$victim xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
odb::dbSBox_destroy $victim
puts [format "removed the VDD TopMetal1 strap at x = %.3f um" $x]

file mkdir [file dirname $broken]
write_db $broken
