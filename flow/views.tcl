# ==============================================================================
# views.tcl    Abstract, netlist and constraints for hand-off
# ==============================================================================

source flow/setup.tcl

set mode   [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set output $build_root/views
file mkdir $output

open_stage final
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

foreach corner {slow fast} { read_spef -corner $corner $output/${design}_$corner.spef }

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The helper that the SDC sources is not part of the delivery, so the
# constraints are written out as OpenSTA holds them, with every port budget
# resolved to its reference register. The helper refuses a second budget on
# a port, so each mode is resolved in a session of its own.
set ::clock_tree_built 1
read_sdc [file normalize constraints/$mode.sdc]
write_sdc -no_timestamp -digits 4 $output/${design}_$mode.sdc

# The netlist and the abstract come from the functional session only.
if {$mode ne "func"} { exit }

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] eq "CORE_SPACER"} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $output/$design.v

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# The notch is the box from the outline's one inner corner to its upper right.
set outline [$block getDieArea]
set points  [[$block getDieAreaPolygon] getPoints]
set inner   {}
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    if {[$point x] > [$outline xMin] && [$point x] < [$outline xMax] &&
        [$point y] > [$outline yMin] && [$point y] < [$outline yMax]} {
        lappend inner [list [$point x] [$point y]]
    }
}
if {[llength $inner] != 1} { error "the outline has [llength $inner] inner corners, not the one of an L" }
lassign [lindex $inner 0] notch_x notch_y
set width  [$outline xMax]
set height [$outline yMax]

set lef $output/$design.lef
write_abstract_lef -bloat_occupied_layers $lef

# write_abstract_lef covers every layer with the whole bounding box, and the
# outline's own obstructions over the notch make it list the masterslice
# layers and TopMetal2 as well. Only routing layers up to the grid's top layer
# are kept, each cut back to the L, and the L is also stated on the OVERLAP
# layer. The turbo decoder can then be placed and routed in the notch, and
# TopMetal2 stays free over the whole block.
proc micron {value} { format %.3f [expr {$value / double($::dbu)}] }
set lower "RECT 0.000 0.000 [micron $width] [micron $notch_y] ;"
set upper "RECT 0.000 [micron $notch_y] [micron $notch_x] [micron $height] ;"

set handle [open $lef]
set text [read $handle]
close $handle
if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstructions]} { error "no OBS section in $lef" }

set tech      [ord::get_db_tech]
set top_level [tcl::mathfunc::max {*}[lmap name [concat $max_signal_layer $supply_layers] { [$tech findLayer $name] getRoutingLevel }]]
set layers    OVERLAP
foreach {- name} [regexp -all -inline {LAYER (\S+) ;} $obstructions] {
    set layer [$tech findLayer $name]
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} { lappend layers $name }
}

set section "  OBS\n"
foreach layer $layers {
    append section "    LAYER $layer ;\n      $lower\n      $upper\n"
}
append section "  END\n"
set text [string map [list "  OBS\n$obstructions\n  END\n" $section] $text]

set handle [open $lef w]
puts -nonewline $handle $text
close $handle
