# ==============================================================================
# views.tcl    Abstract, netlist, parasitics and constraints for hand-off
# ==============================================================================

source flow/setup.tcl

set stage  [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
set output $build_root/views
file mkdir $output

open_stage $stage
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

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
# Parasitics
# ------------------------------------------------------------------------------

set routed_nets 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { incr routed_nets }
}

# The platform's rules hold a single process corner (DensityModel 0), so the
# slow and fast SPEF carry the same extracted RC.
if {$routed_nets} {
    define_process_corner -ext_model_index 0 rcx
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $output/${design}_slow.spef
    file copy -force $output/${design}_slow.spef $output/${design}_fast.spef
    foreach corner {slow fast} { read_spef -corner $corner $output/${design}_$corner.spef }
} else {
    puts "views: $stage is not routed, so no SPEF is written and the clock tree is timed on placement estimates"
    file delete $output/${design}_slow.spef $output/${design}_fast.spef
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The helper that func.sdc sources is not part of the delivery, so the
# constraints are written out as OpenSTA holds them, with every port budget
# resolved to its reference register.
set ::clock_tree_built 1
read_sdc $func_sdc
write_sdc -no_timestamp -digits 4 $output/$design.sdc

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
