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

# ------------------------------------------------------------------------------
# Antenna data
# ------------------------------------------------------------------------------

# Gate and diffusion area of each cell and macro pin, as its LEF states it.
# A pin whose gate is reached on two layers lists the same gate once for
# each layer, so only its largest entry counts.
set pin_antenna {}
foreach path [concat [list $cell_lef] $macro_lefs] {
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[regexp {^MACRO (\S+)} $line -> cell]} continue
        if {[regexp {^\s+PIN (\S+)} $line -> pin]} continue
        if {![regexp {^\s+ANTENNA(GATE|DIFF)AREA ([0-9.]+)} $line -> kind value]} continue
        set kind [string tolower $kind]
        if {![dict exists $pin_antenna $cell $pin $kind] || $value > [dict get $pin_antenna $cell $pin $kind]} {
            dict set pin_antenna $cell $pin $kind $value
        }
    }
    close $handle
}

# Area of a set of boxes, overlaps counted once
proc union_area {boxes} {
    set edges [lsort -integer -unique [concat {*}[lmap box $boxes { list [lindex $box 0] [lindex $box 2] }]]]
    set area 0
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set spans [lsort -integer -index 0 [lmap box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x0 > $left || $x1 < $right} continue
            list $y0 $y1
        }]]
        set length 0
        set start  {}
        foreach span $spans {
            lassign $span y0 y1
            if {$start eq {} || $y0 > $end} {
                if {$start ne {}} { incr length [expr {$end - $start}] }
                set start $y0
                set end   $y1
            } elseif {$y1 > $end} {
                set end $y1
            }
        }
        if {$start ne {}} { incr length [expr {$end - $start}] }
        incr area [expr {$length * ($right - $left)}]
    }
    expr {$area / double($::dbu) / $::dbu}
}

# Metal and cut of each port's net inside the block: the pin shapes and the
# routed wire, with every via's enclosures and cuts.
proc net_shapes {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set wire [[$bterm getNet] getWire]
    if {$wire eq "NULL"} { return $shapes }

    set walker [odb::dbWirePathItr]
    set path   [odb::dbWirePath]
    set step   [odb::dbWirePathShape]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $step]} {
            set shape [$step cget -shape]
            if {![$shape isVia]} {
                dict lappend shapes [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set x [[$step cget -point] x]
            set y [[$step cget -point] y]
            foreach box [$via getBoxes] {
                dict lappend shapes [[$box getTechLayer] getName] \
                    [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        }
    }

    # The path walk leaves out the router's patches (RECT in DEF), and the
    # decoder's getRect has no Tcl binding for its four results. The offsets
    # from the point before the patch are the wire's entries from the
    # patch's own index on, so they are read there.
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set point {}
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        switch $opcode \
            $::odb::dbWireDecoder_POINT     { set point [lrange [$decoder getPoint] 0 1] } \
            $::odb::dbWireDecoder_POINT_EXT { set point [lrange [$decoder getPoint_ext] 0 1] } \
            $::odb::dbWireDecoder_PATH      { set point {} } \
            $::odb::dbWireDecoder_JUNCTION  { set point {} } \
            $::odb::dbWireDecoder_RECT {
                if {$point eq {}} { error "[[$bterm getNet] getName] has a patch after no point" }
                lassign $point x y
                set index [$decoder getJunctionId]
                lassign [lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }] x0 y0 x1 y1
                dict lappend shapes [[$decoder getLayer] getName] \
                    [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
            }
    }
    return $shapes
}

# The gate and diffusion entries name the layer of the block's pin, as the
# kit's cells and SRAMs do.
set pin_text {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue

    set gate 0.0
    set diff 0.0
    foreach iterm [$net getITerms] {
        set cell [[[$iterm getInst] getMaster] getName]
        set pin  [[$iterm getMTerm] getName]
        if {[dict exists $pin_antenna $cell $pin gate]} { set gate [expr {$gate + [dict get $pin_antenna $cell $pin gate]}] }
        if {[dict exists $pin_antenna $cell $pin diff]} { set diff [expr {$diff + [dict get $pin_antenna $cell $pin diff]}] }
    }

    set metal_lines {}
    set cut_lines   {}
    set shapes [net_shapes $bterm]
    foreach layer [$tech getLayers] {
        set name [$layer getName]
        if {![dict exists $shapes $name]} continue
        set area [union_area [dict get $shapes $name]]
        if {[$layer getType] eq "CUT"} {
            lappend cut_lines [format "    ANTENNAPARTIALCUTAREA %.4f LAYER %s ;" $area $name]
        } else {
            lappend metal_lines [format "    ANTENNAPARTIALMETALAREA %.4f LAYER %s ;" $area $name]
        }
    }

    set pin_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set lines [concat $metal_lines $cut_lines]
    if {[$bterm getIoType] eq "OUTPUT" || $diff > 0} {
        lappend lines [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diff $pin_layer]
    }
    if {[$bterm getIoType] eq "INPUT" || $gate > 0} {
        lappend lines "    ANTENNAMODEL OXIDE1 ;"
        lappend lines [format "      ANTENNAGATEAREA %.4f LAYER %s ;" $gate $pin_layer]
    }
    dict set pin_text [$bterm getName] [join $lines \n]\n
}

# Each pin's entries go ahead of its first PORT.
dict for {name entries} $pin_text {
    set start [string first "\n  PIN $name\n" $text]
    set port  [string first "\n    PORT\n" $text $start]
    if {$start < 0 || $port < 0} { error "no pin $name in $lef" }
    set text "[string range $text 0 $port]$entries[string range $text [expr {$port + 1}] end]"
}

set handle [open $lef w]
puts -nonewline $handle $text
close $handle
