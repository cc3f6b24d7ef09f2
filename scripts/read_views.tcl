# ==============================================================================
# read_views.tcl    Hand-off views read back as the chip reads them
# ==============================================================================

source flow/setup.tcl
source scripts/wrapper.tcl

set step    [expr {[info exists ::env(READ_STEP)] ? $::env(READ_STEP) : "macro"}]
set views   $build_root/views
set results [expr {[info exists ::env(READ_BACK)] ? $::env(READ_BACK) : "$views/read_back"}]
file mkdir $results

# ------------------------------------------------------------------------------
# Netlist step
# ------------------------------------------------------------------------------

# The block's own netlist is linked in a session of its own, because the
# macro step below links a wrapper whose batumira_jd must be the Liberty
# cell and not this module.
if {$step eq "netlist"} {
    read_kit
    read_verilog $views/$design.v
    link_design $design

    set handle [open $results/netlist.txt w]
    foreach port [[ord::get_db_block] getBTerms] {
        puts $handle "port [$port getName] [string tolower [$port getIoType]]"
    }

    set masters {}
    foreach inst [[ord::get_db_block] getInsts] { dict incr masters [[$inst getMaster] getName] }
    puts $handle "instances [llength [[ord::get_db_block] getInsts]]"
    puts $handle "masters [dict size $masters]"

    # A cell counts as modelled at a corner when one of that corner's
    # libraries holds it.
    foreach corner {slow fast} {
        set found {}
        foreach path $libs($corner) {
            set handle_lib [open $path]
            while {[gets $handle_lib line] >= 0} {
                if {[regexp {^\s*library\s*\(\s*"?([^")\s]+)} $line -> name]} break
            }
            close $handle_lib
            set library [sta::find_liberty $name]
            dict for {master count} $masters {
                if {[$library find_liberty_cell $master] ne "NULL"} { dict set found $master 1 }
            }
        }
        set missing [lmap master [dict keys $masters] { if {[dict exists $found $master]} continue; set master }]
        puts $handle "unmodelled $corner [llength $missing] $missing"
    }

    # Both modes' SDC on the netlist. Unmatched objects show up as warnings
    # in this step's log, which the macro step reads.
    read_sdc $views/${design}_func.sdc
    read_sdc -mode shift $views/${design}_shift.sdc
    puts $handle "clocks func [llength [all_clocks]]"
    close $handle
    exit
}

# ------------------------------------------------------------------------------
# Macro step
# ------------------------------------------------------------------------------

set lef             [expr {[info exists ::env(READ_LEF)] ? $::env(READ_LEF) : "$views/$design.lef"}]
set report          [expr {[info exists ::env(READ_REPORT)] ? $::env(READ_REPORT) : "$views/read_back.rpt"}]
set signoff_results [file normalize [expr {[info exists ::env(SIGNOFF_RESULTS)] ? $::env(SIGNOFF_RESULTS) : "build/signoff/$design"}]]
set models          [file normalize [expr {[info exists ::env(READ_MODELS)] ? $::env(READ_MODELS) : $views}]]

# Frozen outline of the specification, section 8
set die_width    2298.24
set die_height   1640.52
set notch_width  919.20
set notch_height 737.10

set bottom_signal_layer Metal2
set top_signal_layer    Metal5
set supply_layer        TopMetal1

# Limits of the models against the block's own sign-off analysis, in ns of
# slack at a port. A pessimism over the explained limit is listed.
set optimism_limit   0.010
set explained_limit  0.050
set pessimism_limit  0.100
set power_limit      0.05
set leakage_limit    0.01

# One pair of libraries, late and early, for each mode and corner
set model_names {}
foreach corner {slow fast} {
    foreach mode {func shift} {
        set model [expr {$mode eq "func" ? "${design}_$corner" : "${design}_shift_$corner"}]
        lappend model_names $model ${model}_min
    }
}

set lines      {}
set failures   {}
set power_rows {}
file delete $report

proc note {text} { lappend ::lines $text }
proc fail {text} {
    lappend ::failures $text
    lappend ::lines "FAIL $text"
}
proc near {a b} { expr {abs($a - $b) < 0.0005} }
proc read_power {path} {
    set figures {}
    set handle [open $path]
    foreach line [split [string trim [read $handle]] \n] {
        if {[regexp {^\s*#} $line]} continue
        dict set figures [lindex $line 0] [lindex $line 1]
    }
    close $handle
    foreach key {total leakage} {
        if {![dict exists $figures $key]} { fail "$path gives no $key" ; dict set figures $key 0.0 }
    }
    return $figures
}
proc um {value} { expr {$value / double($::dbu)} }

# Sign-off names its corners after the kit's libraries.
foreach corner {slow fast} {
    regexp {sg13g2_stdcell_(\w+)\.lib$} $cell_lib($corner) -> signoff_corner($corner)
}

proc finish {} {
    set handle [open $::report w]
    puts $handle [join $::lines \n]
    puts $handle ""
    if {[llength $::failures]} {
        puts $handle "read-back: [llength $::failures] failures"
    } else {
        puts $handle "read-back: passed"
    }
    close $handle
    puts [join $::lines \n]
    if {[llength $::failures]} {
        puts "read-back: [llength $::failures] failures, see $::report"
        exit 1
    }
    puts "read-back: passed, see $::report"
}

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

# Points of scripts/read_timing.tcl, each timed at the block and at the chip
set read_points {nominal weak between}
proc point_suffix {point} { expr {$point eq "nominal" ? "" : "_$point"} }

set files [list $views/$design.gds $lef $views/$design.v \
                $views/${design}_slow.spef $views/${design}_fast.spef \
                $views/${design}_func.sdc $views/${design}_shift.sdc \
                $results/netlist.txt $results/netlist.log]
foreach model $model_names { lappend files $models/$model.lib }
foreach corner {slow fast typ} {
    lappend files $views/${design}_power_$corner.txt $views/${design}_power_shift_$corner.txt
}
foreach corner {slow fast} {
    lappend files $signoff_results/parasitics/$signoff_corner($corner).spef
    foreach mode {func shift} {
        lappend files $signoff_results/timing/$mode/$signoff_corner($corner)/sta.tsv
        foreach point $read_points {
            lappend files $results/block_${mode}_$corner[point_suffix $point].tsv $results/chip_${mode}_$corner[point_suffix $point].tsv
        }
    }
}
note "Files"
foreach path $files {
    if {[file exists $path]} {
        note [format "  %-12s %s" [file size $path] $path]
    } else {
        fail "missing $path"
    }
}
if {[llength $failures]} { finish }

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
read_lef $lef

set tech   [ord::get_db_tech]
set dbu    [$tech getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    fail "$lef holds no macro $design"
    finish
}

set width  [um [$master getWidth]]
set height [um [$master getHeight]]
note ""
note "Abstract ($lef)"
note [format "  size                  %.3f x %.3f um" $width $height]
if {![near $width $die_width] || ![near $height $die_height]} {
    fail "abstract size $width x $height um, not the die's $die_width x $die_height um"
}

# The OVERLAP layer states the L as its lower bar and its left column.
set overlap {}
foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getType] eq "OVERLAP"} {
        lappend overlap [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
set column [lsearch -inline -all -index 2 -real -not $overlap $width]
if {[llength $overlap] != 2 || [llength $column] != 1} {
    fail "the OVERLAP layer holds [llength $overlap] boxes, not the two of an L"
    finish
}
lassign [lindex $column 0] - notch_y notch_x -
set notch [list $notch_x $notch_y $width $height]
note [format "  notch                 %.3f x %.3f um from (%.3f, %.3f)" [expr {$width - $notch_x}] [expr {$height - $notch_y}] $notch_x $notch_y]
if {![near [expr {$width - $notch_x}] $notch_width] || ![near [expr {$height - $notch_y}] $notch_height]} {
    fail "notch [expr {$width - $notch_x}] x [expr {$height - $notch_y}] um, not $notch_width x $notch_height um"
}

proc in_notch {box} {
    lassign $box x0 y0 x1 y1
    lassign $::notch u0 v0 u1 v1
    expr {$x1 > $u0 + 0.0005 && $x0 < $u1 - 0.0005 && $y1 > $v0 + 0.0005 && $y0 < $v1 - 0.0005}
}

set obstruction_layers {}
set notch_obstructions 0
foreach box [$master getObstructions] {
    dict set obstruction_layers [[$box getTechLayer] getName] 1
    if {[in_notch [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]]} {
        incr notch_obstructions
        fail "obstruction on [[$box getTechLayer] getName] reaches into the notch"
    }
}
note "  obstruction layers    [dict keys $obstruction_layers]"
note "  obstructions in notch $notch_obstructions"

# Pins by edge
proc on_edge {box edge} {
    lassign $box x0 y0 x1 y1
    lassign $::notch notch_x notch_y width height
    switch $edge {
        left             { expr {abs($x0) < 0.0005 && $y0 >= 0 && $y1 <= $height} }
        bottom           { expr {abs($y0) < 0.0005 && $x0 >= 0 && $x1 <= $width} }
        notch_vertical   { expr {abs($x1 - $notch_x) < 0.0005 && $y0 >= $notch_y && $y1 <= $height} }
        notch_horizontal { expr {abs($y1 - $notch_y) < 0.0005 && $x0 >= $notch_x && $x1 <= $width} }
    }
}

set lowest  [[$tech findLayer $bottom_signal_layer] getRoutingLevel]
set highest [[$tech findLayer $top_signal_layer] getRoutingLevel]
set lef_pins {}
set lef_supplies {}
set edge_count {}
set layer_count {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    set boxes {}
    foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
    if {![llength $boxes]} { fail "pin $name has no shape" }

    if {$type in {POWER GROUND}} {
        set off [lmap box $boxes { if {[[$box getTechLayer] getName] eq $supply_layer} continue; set box }]
        if {[llength $off]} { fail "supply pin $name has [llength $off] shapes off $supply_layer" }
        set inside [lmap box $boxes { if {![in_notch [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]]} continue; set box }]
        if {[llength $inside]} { fail "supply pin $name reaches into the notch" }
        lappend lef_supplies $name
        note [format "  supply pin %-10s %-6s %3d shapes on %s" $name $type [llength $boxes] $supply_layer]
        continue
    }

    dict set lef_pins $name [string tolower [$mterm getIoType]]
    set edge [expected_edge $name]
    foreach box $boxes {
        set layer [$box getTechLayer]
        set level [$layer getRoutingLevel]
        if {$level < $lowest || $level > $highest} { fail "pin $name is on [$layer getName]" }
        dict incr layer_count [$layer getName]
        set corners [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        if {![on_edge $corners $edge]} { fail "pin $name is off the $edge edge at $corners" }
    }
    dict incr edge_count $edge
}
note "  signal pins           [dict size $lef_pins]"
dict for {edge count} $edge_count { note [format "    %-19s %4d" $edge $count] }
dict for {layer count} $layer_count { note [format "    shapes on %-9s %4d" $layer $count] }

# ------------------------------------------------------------------------------
# Antenna data
# ------------------------------------------------------------------------------

# Entries of each pin as the abstract states them, keyed by gate, diff or
# the kind and layer of a partial area
set lef_antenna {}
set handle [open $lef]
while {[gets $handle line] >= 0} {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} continue
    if {[regexp {^\s+ANTENNAPARTIAL(METAL|CUT)AREA ([0-9.]+) LAYER (\S+) ;$} $line -> kind value layer]} {
        dict set lef_antenna $pin [list [string tolower $kind] $layer] $value
    } elseif {[regexp {^\s+ANTENNA(GATE|DIFF)AREA ([0-9.]+) LAYER \S+ ;$} $line -> kind value]} {
        dict set lef_antenna $pin [string tolower $kind] $value
    }
}
close $handle

# The same figures taken afresh from the final database with the odb API
set database [file normalize $build_root/final/final.odb]
set fresh {}
set fresh_direction {}
if {[catch {exec openroad -python -no_init -threads 1 -exit scripts/read_antenna.py $database 2>@1} output]} {
    fail "the antenna figures could not be taken from $database: [lindex [split $output \n] end]"
} else {
    set handle [open $results/antenna.txt w]
    puts $handle $output
    close $handle
    foreach line [split $output \n] {
        if {![regexp {^antenna (\S+) (\S+) (\S+) (\S+)$} $line -> pin kind layer value]} continue
        if {$kind eq "direction"} {
            dict set fresh_direction $pin $value
        } else {
            dict set fresh $pin [expr {$kind in {gate diff} ? $kind : [list $kind $layer]}] $value
        }
    }
}

proc entry_name {figure} {
    lassign $figure kind layer
    switch $kind {
        gate  { return ANTENNAGATEAREA }
        diff  { return ANTENNADIFFAREA }
        metal { return "ANTENNAPARTIALMETALAREA on $layer" }
        cut   { return "ANTENNAPARTIALCUTAREA on $layer" }
    }
}

# An input needs its gate area and an output its diffusion area, even where
# the figure is zero. Every other entry must be there exactly where the
# database gives a figure above zero. The abstract rounds to 0.0001 um2.
set antenna_tolerance 0.0001
set with_gate 0
set with_diff 0
foreach name [lsort -dictionary [dict keys $lef_pins]] {
    if {![dict exists $fresh_direction $name]} {
        if {[dict size $fresh_direction]} { fail "$name of the LEF is no port of $database" }
        continue
    }
    set stated [expr {[dict exists $lef_antenna $name] ? [dict get $lef_antenna $name] : {}}]
    set figures [dict get $fresh $name]
    set needed [dict keys $stated]
    lappend needed [expr {[dict get $lef_pins $name] eq "input" ? "gate" : "diff"}]
    dict for {figure value} $figures { if {$value > 0} { lappend needed $figure } }
    foreach figure [lsort -unique $needed] {
        set value [expr {[dict exists $figures $figure] ? [dict get $figures $figure] : 0.0}]
        if {![dict exists $stated $figure]} {
            fail "$name has no [entry_name $figure], the final database gives [format %.4f $value]"
        } elseif {abs([dict get $stated $figure] - $value) > $antenna_tolerance} {
            fail "$name [entry_name $figure] is [dict get $stated $figure] in the LEF, [format %.4f $value] from the final database"
        }
    }
    if {[dict exists $stated gate]} { incr with_gate }
    if {[dict exists $stated diff]} { incr with_diff }
}

# Largest figures, the top five pins by gate, diffusion and metal area
set totals {}
dict for {name figures} $fresh {
    set metal 0.0
    set cut   0.0
    set top   {- 0.0}
    dict for {figure value} $figures {
        lassign $figure kind layer
        if {$kind eq "cut"} {
            set cut [expr {$cut + $value}]
        } elseif {$kind eq "metal"} {
            set metal [expr {$metal + $value}]
            if {$value > [lindex $top 1]} { set top [list $layer $value] }
        }
    }
    lappend totals [list $name [dict get $fresh_direction $name] [dict get $figures gate] [dict get $figures diff] $metal $cut {*}$top]
}
set shown {}
foreach column {2 3 4} {
    foreach row [lrange [lsort -real -decreasing -index $column $totals] 0 4] { dict set shown [lindex $row 0] $row }
}

note ""
note "Antenna data (um2, from $database)"
note "  signal pins           [dict size $lef_pins], [format "%d with ANTENNAGATEAREA, %d with ANTENNADIFFAREA" $with_gate $with_diff]"
note [format "  %-18s %-9s %8s %8s %9s %7s   %s" pin direction gate diffusion metal cut "largest layer"]
foreach row [lsort -real -decreasing -index 4 [dict values $shown]] {
    lassign $row name direction gate diff metal cut layer area
    note [format "  %-18s %-9s %8.4f %8.4f %9.4f %7.4f   %s %.4f" $name $direction $gate $diff $metal $cut $layer $area]
}

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

# The L as the chip's floorplan counts it, from the abstract's outline
set footprint [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]

note ""
note "Liberty ($models)"
note [format "  %-28s %4s  %-8s %14s" library pins supplies "area (um2)"]
foreach model $model_names {
    read_liberty $models/$model.lib
    set library [sta::find_liberty $model]
    if {$library eq "NULL" || [$library find_liberty_cell $design] eq "NULL"} {
        fail "$model.lib holds no cell $design"
        continue
    }
    set pins {}
    foreach port [get_lib_pins $model/$design/*] {
        if {[$port is_bus] || [$port is_pwr_gnd]} continue
        dict set pins [get_name $port] [get_property $port direction]
    }
    set lib_pins($model) $pins

    # OpenSTA keeps no pg_pin as a port, so the supply pins and the area are
    # read from the text.
    set handle [open $models/$model.lib]
    set text [read $handle]
    close $handle
    set supplies [lsort [lmap {- name} [regexp -all -inline {pg_pin\s*\("?(\w+)"?\)} $text] { set name }]]
    set area ""
    regexp {\n\s*area\s*:\s*([0-9.]+)\s*;} $text -> area
    note [format "  %-28s %4d  %-8s %14s" $model [dict size $pins] $supplies $area]
    if {$supplies ne [lsort $lef_supplies]} { fail "$model.lib has supply pins {$supplies}, the LEF {$lef_supplies}" }
    if {$area eq "" || abs($area - $footprint) > 0.01} {
        fail "$model.lib gives an area of '$area' um2, the abstract's L [format %.4f $footprint] um2"
    }
}
note [format "  footprint of the abstract's L   %.4f um2" $footprint]

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

set netlist_pins {}
set handle [open $results/netlist.txt]
while {[gets $handle line] >= 0} {
    switch [lindex $line 0] {
        port       { dict set netlist_pins [lindex $line 1] [lindex $line 2] }
        instances  { set instance_count [lindex $line 1] }
        masters    { set master_count [lindex $line 1] }
        unmodelled { set unmodelled([lindex $line 1]) [lrange $line 2 end] }
        clocks     { set netlist_clocks [lindex $line 2] }
    }
}
close $handle

note ""
note "Netlist ($views/$design.v, linked with the kit's LEF and Liberty)"
note "  ports                 [dict size $netlist_pins]"
note "  instances             $instance_count of $master_count cells"
foreach corner {slow fast} {
    set count [lindex $unmodelled($corner) 0]
    set names [lrange $unmodelled($corner) 1 end]
    note [format "  cells without %-4s Liberty %d" $corner $count]
    if {$count} { fail "cells without $corner Liberty: $names" }
}

set log [open $results/netlist.log]
set unmatched [regexp -all -line {^\[(ERROR|WARNING) STA-[0-9]+\].*(not found|no valid objects|matches nothing)} [read $log]]
close $log
note "  SDC of func and shift read on the netlist, $unmatched unmatched objects, $netlist_clocks clocks in func"
if {$unmatched} { fail "the SDC names $unmatched objects that the netlist lacks" }

# ------------------------------------------------------------------------------
# Pins across views
# ------------------------------------------------------------------------------

note ""
note "Signal pins across views"
set compared [list netlist $netlist_pins]
foreach model $model_names {
    if {[info exists lib_pins($model)]} { lappend compared "Liberty [string range $model [string length ${design}_] end]" $lib_pins($model) }
}
note [format "  %-24s %4d" LEF [dict size $lef_pins]]
foreach {view pins} $compared { note [format "  %-24s %4d" $view [dict size $pins]] }
foreach {view pins} $compared {
    if {[dict size $pins] != [dict size $lef_pins]} {
        fail "$view has [dict size $pins] signal pins, the LEF [dict size $lef_pins]"
    }
    foreach name [lsort [dict keys $lef_pins]] {
        if {![dict exists $pins $name]} {
            fail "$name of the LEF is missing in the $view"
        } elseif {[dict get $pins $name] ne [dict get $lef_pins $name]} {
            fail "$name is [dict get $lef_pins $name] in the LEF, [dict get $pins $name] in the $view"
        }
    }
    foreach name [lsort [dict keys $pins]] {
        if {![dict exists $lef_pins $name]} { fail "$name of the $view is missing in the LEF" }
    }
}

# ------------------------------------------------------------------------------
# Wrapper
# ------------------------------------------------------------------------------

# The block as the chip sees it, a macro instance in a netlist of its own
set wrapper $results/wrapper.v
write_wrapper $wrapper ${design}_wrapper $lef_pins

read_verilog $wrapper
link_design ${design}_wrapper
set instance [[ord::get_db_block] findInst u_block]
note ""
note "Wrapper ($wrapper)"
note "  u_block master        [[$instance getMaster] getName], [llength [$instance getITerms]] pins"

# ------------------------------------------------------------------------------
# Models against sign-off
# ------------------------------------------------------------------------------

# Slack at every signal port, from the block timed as sign-off times it
# and from the chip that reads the models, both by scripts/read_timing.tcl.
# A positive difference is the model's optimism.
proc read_results {path} {
    set found {}
    set handle [open $path]
    foreach line [split [string trimright [read $handle] \n] \n] {
        set fields [split $line \t]
        switch [lindex $fields 0] {
            slack   { dict set found slack [lindex $fields 1] [lindex $fields 2] [lindex $fields 3] }
            signoff { dict set found signoff [lrange $fields 1 2] }
            reference { dict set found reference [lindex $fields 1] [lrange $fields 2 3] }
            pin_slew { dict set found pin_slew [lindex $fields 1] [lrange $fields 2 3] }
            output_load { dict set found output_load [lindex $fields 1] }
            power   { dict set found power [lrange $fields 1 2] }
            default { fail "unread line in $path: $line" }
        }
    }
    close $handle
    return $found
}

set bands {
    "optimistic over 10 ps"     {0.010 1e9}
    "within 10 ps"              {-0.010 0.010}
    "pessimistic 10 to 50 ps"   {-0.050 -0.010}
    "pessimistic 50 to 100 ps"  {-0.100 -0.050}
    "pessimistic over 100 ps"   {-1e9 -0.100}
}
proc band_of {difference} {
    foreach {name range} $::bands {
        lassign $range low high
        if {$difference > $low && $difference <= $high} { return $name }
    }
    return "within 10 ps"
}

note ""
note "Models against sign-off (slack in ns, difference = model - sign-off)"
note "  points: nominal (sg13g2_buf_4, 20 fF), weak (sg13g2_buf_1, 100 fF),"
note "  between (clocks sg13g2_buf_8 with 100 fF of wire, data sg13g2_buf_4 with 5 fF, 35 fF)"
set explained {}
set summary {}
foreach mode {func shift} {
    foreach corner {slow fast} {
        foreach point $read_points {
            set block [read_results $results/block_${mode}_$corner[point_suffix $point].tsv]
            set chip  [read_results $results/chip_${mode}_$corner[point_suffix $point].tsv]
            set place "$mode $corner at $point"
            if {$point eq "nominal"} {
                if {![dict exists $block signoff]} {
                    fail "$place: the block's timing gives no comparison with sign-off"
                } else {
                    lassign [dict get $block signoff] count worst
                    note "  $place: block timing equals sign-off's report within $worst ns at $count port checks"
                    if {$count == 0 || $worst > 0.0005} { fail "$place: the block's timing differs from sign-off's by $worst ns" }
                }

                # The block's budgets count from the arrival that sign-off reports.
                set handle [open $signoff_results/timing/$mode/$signoff_corner($corner)/sta.tsv]
                set signoff_reference {}
                while {[gets $handle line] >= 0} {
                    set fields [split $line \t]
                    if {[lindex $fields 0] eq "reference"} { dict set signoff_reference [lindex $fields 1] [lrange $fields 2 3] }
                }
                close $handle
                foreach clock {clk aclk} {
                    if {![dict exists $block reference $clock] || ![dict exists $signoff_reference $clock]} {
                        fail "$place: no reference arrival of $clock at the block or in sign-off's report"
                        continue
                    }
                    lassign [dict get $block reference $clock] pin arrival
                    lassign [dict get $signoff_reference $clock] signoff_pin signoff_arrival
                    if {$pin ne $signoff_pin || abs($arrival - $signoff_arrival) > 0.0005} {
                        fail "$place: $clock reference $pin at $arrival ns, sign-off's $signoff_pin at $signoff_arrival ns"
                    }
                }
            } else {
                foreach clock {clk aclk} {
                    if {![dict exists $block reference $clock]} {
                        fail "$place: no reference arrival of $clock at the block"
                        continue
                    }
                    lassign [dict get $block reference $clock] pin arrival
                    note [format "  %s: %s budgets count from %s at %.4f ns" $place $clock $pin $arrival]
                }
            }
            set rows {}
            set counts {}
            set untimed 0
            foreach port [lsort -dictionary [dict keys $lef_pins]] {
                if {$port in {clk aclk}} continue
                set direction [dict get $lef_pins $port]
                foreach check {setup hold} {
                    if {![dict exists $block slack $port $check]} {
                        fail "$place: no block slack at $port for $check"
                        continue
                    }
                    if {![dict exists $chip slack $port $check]} {
                        fail "$place: $port has no model slack for $check"
                        continue
                    }
                    set reference [dict get $block slack $port $check]
                    set model [dict get $chip slack $port $check]
                    if {$reference eq "none" && $model eq "none"} {
                        incr untimed
                        continue
                    }
                    if {$reference eq "none" || $model eq "none"} {
                        fail "$place: $port $check is timed only [expr {$model eq "none" ? "at the block" : "with the model"}]"
                        continue
                    }
                    set difference [expr {$model - $reference}]
                    set arc "$direction $check"
                    dict incr counts [list $arc [band_of $difference]]
                    dict incr summary [list $mode $corner $point [band_of $difference]]
                    lappend rows [list $arc $port $reference $model $difference]
                    if {$difference > $optimism_limit} {
                        fail "$place: $port $check, the model is [format %.1f [expr {$difference * 1e3}]] ps optimistic"
                    } elseif {$difference < -$pessimism_limit} {
                        fail "$place: $port $check, the model is [format %.1f [expr {-$difference * 1e3}]] ps pessimistic"
                    } elseif {$difference < -$explained_limit} {
                        lappend explained [list $mode $corner $point $port $check $difference]
                    }
                }
            }
            note "  $place: $untimed port checks untimed at the block and in the model"
            note [format "    %-14s %-18s %9s %9s %9s" arc port block model difference]
            foreach arc {"input setup" "input hold" "output setup" "output hold"} {
                set arc_rows [lsearch -all -inline -index 0 $rows $arc]
                set shown [lrange [lsort -real -decreasing -index 4 $arc_rows] 0 1]
                lappend shown {*}[lrange [lsort -real -increasing -index 4 $arc_rows] 0 1]
                foreach row [lsort -unique $shown] {
                    lassign $row - port reference model difference
                    note [format "    %-14s %-18s %9.4f %9.4f %9.4f" $arc $port $reference $model $difference]
                }
                set line [format "    %-14s %4d ports:" $arc [llength $arc_rows]]
                foreach {band -} $bands {
                    set count [expr {[dict exists $counts [list $arc $band]] ? [dict get $counts [list $arc $band]] : 0}]
                    append line " $count $band,"
                }
                note [string trimright $line ,]
            }
        }

        # Power of the model at the chip against the block's own figures. The
        # shift models carry the workload's leakage beside the shift activity.
        set chip [read_results $results/chip_${mode}_$corner.tsv]
        set figures [read_power $views/${design}_power_$corner.txt]
        set mode_figures [read_power $views/[expr {$mode eq "func" ? "${design}_power_$corner.txt" : "${design}_power_shift_$corner.txt"}]]
        if {![dict exists $chip power]} {
            fail "$mode $corner power: the chip gives no power of the model"
            continue
        }
        lassign [dict get $chip power] total leakage
        set block_total [expr {[dict get $mode_figures total] * 1e3}]
        set block_leakage [expr {[dict get $figures leakage] * 1e3}]
        set error [expr {abs($total - $block_total) / $block_total}]
        lappend power_rows [format "  %-6s %-5s total   %10.4f mW  block %10.4f mW  %6.2f%%" $mode $corner $total $block_total [expr {$error * 100}]]
        if {$error > $power_limit} { fail "$mode $corner power: the model gives $total mW, the block $block_total mW" }
        set error [expr {abs($leakage - $block_leakage) / $block_leakage}]
        lappend power_rows [format "  %-6s %-5s leakage %10.6f mW  block %10.6f mW  %6.2f%%" $mode $corner $leakage $block_leakage [expr {$error * 100}]]
        if {$error > $leakage_limit} { fail "$mode $corner power: the model's leakage is $leakage mW, the block's $block_leakage mW" }
    }
}
note "  pessimism over [format %.0f [expr {$explained_limit * 1e3}]] ps: [llength $explained] port checks"
foreach row $explained {
    lassign $row mode corner point port check difference
    note [format "    %-6s %-5s %-8s %-18s %-6s %9.4f" $mode $corner $point $port $check $difference]
}

note ""
note "Port checks by band (model - block)"
note [format "  %-6s %-5s %-8s %12s %12s %12s %12s %12s" mode corner point "opt. >10" "within 10" "pess. 10-50" "pess. 50-100" "pess. >100"]
foreach mode {func shift} {
    foreach corner {slow fast} {
        foreach point $read_points {
            set line [format "  %-6s %-5s %-8s" $mode $corner $point]
            foreach {band -} $bands {
                set key [list $mode $corner $point $band]
                append line [format " %12d" [expr {[dict exists $summary $key] ? [dict get $summary $key] : 0}]]
            }
            note $line
        }
    }
}

# ------------------------------------------------------------------------------
# Points against the models' indices
# ------------------------------------------------------------------------------

# Where each point falls in the tables: the slew at a clock pin against the
# index of its insertion table, the slew at a data pin against the data
# index of its first check table for that edge, and the output load against
# the load index. A value within 0.5 ps of an index is on the grid.
proc table_indices {path} {
    set handle [open $path]
    set found {}
    lassign {} pin kind group template
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*pin \("([^"]+)"\) \{$} $line -> pin]} {
            lassign {} kind group template
            continue
        }
        if {$pin eq ""} continue
        if {[regexp {^\s*timing_type : (\w+);$} $line -> kind]} continue
        if {[regexp {^\s*(\w+) \((\w+)_template\) \{$} $line -> group template]} continue
        if {![regexp {^\s*index_(1|2) \("([^"]+)"\);$} $line -> axis values]} continue
        set values [split [string map {" " ""} $values] ,]
        if {$kind eq "max_clock_tree_path" && $axis == 1} {
            dict set found $pin rise $values
            dict set found $pin fall $values
        } elseif {$template eq "check" && $axis == 2 && $group in {rise_constraint fall_constraint}} {
            set edge [lindex [split $group _] 0]
            if {![dict exists $found $pin $edge]} { dict set found $pin $edge $values }
        } elseif {$template eq "delay" && $axis == 2 && [string match cell_* $group]} {
            dict set found $pin load $values
        }
    }
    close $handle
    return $found
}
proc places {counts} {
    join [lmap place {between on outside} { format "%d %s" [expr {[dict exists $counts $place] ? [dict get $counts $place] : 0}] $place }] ", "
}
proc grid_place {value index} {
    foreach entry $index { if {abs($value - $entry) < 0.0005} { return on } }
    set sorted [lsort -real $index]
    if {$value < [lindex $sorted 0] || $value > [lindex $sorted end]} { return outside }
    return between
}

note ""
note "Read-back points against the models' indices (input pin edges and outputs)"
note [format "  %-6s %-5s %-8s %-22s %-22s %s" mode corner point "clock pins" "data pin edges" "outputs"]
foreach mode {func shift} {
    foreach corner {slow fast} {
        set library [expr {$mode eq "func" ? "${design}_$corner" : "${design}_shift_$corner"}]
        set indices [table_indices $models/$library.lib]
        foreach point {weak between} {
            set chip [read_results $results/chip_${mode}_${corner}_$point.tsv]
            if {![dict exists $chip pin_slew] || ![dict exists $chip output_load]} {
                fail "$mode $corner at $point: the chip gives no slew at the model pins"
                continue
            }
            set clock_places {}
            set data_places {}
            dict for {port slews} [dict get $chip pin_slew] {
                if {![dict exists $indices $port]} continue
                foreach edge {rise fall} slew $slews {
                    if {![dict exists $indices $port $edge]} continue
                    set place [grid_place $slew [dict get $indices $port $edge]]
                    if {$port in {clk aclk}} { dict incr clock_places $place } else { dict incr data_places $place }
                }
            }
            set load_places {}
            dict for {port entries} $indices {
                if {[dict exists $entries load]} { dict incr load_places [grid_place [dict get $chip output_load] [dict get $entries load]] }
            }
            if {![dict size $clock_places] || ![dict size $data_places] || ![dict size $load_places]} {
                fail "$mode $corner at $point: no table index found in $library.lib"
            }
            note [format "  %-6s %-5s %-8s %-22s %-22s %s" $mode $corner $point [places $clock_places] [places $data_places] [places $load_places]]
        }
    }
}

note ""
note "Power at the chip, clocks at the specification's frequencies"
foreach row $power_rows { note $row }

# Block figures at the typical corner
note ""
note "Power of the block at typ, in mW"
note [format "  %-6s %10s %10s %10s %10s %8s" mode total clk aclk leakage "clk MHz"]
foreach mode {func shift} name [list ${design}_power_typ.txt ${design}_power_shift_typ.txt] {
    set figures [read_power $views/$name]
    set values {}
    foreach key {total clk_dynamic aclk_dynamic leakage clk_frequency_hz} scale {1e3 1e3 1e3 1e3 1e-6} {
        if {![dict exists $figures $key]} {
            fail "$views/$name gives no $key"
            dict set figures $key 0.0
        }
        lappend values [expr {[dict get $figures $key] * $scale}]
    }
    note [format "  %-6s %10.4f %10.4f %10.4f %10.6f %8.2f" $mode {*}$values]
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The SPEF must be sign-off's own extraction, line for line apart from the date.
proc same_spef {path other} {
    set one [open $path]
    set two [open $other]
    set same 1
    while {1} {
        set ended_one [expr {[gets $one line_one] < 0}]
        set ended_two [expr {[gets $two line_two] < 0}]
        if {$ended_one || $ended_two} {
            set same [expr {$ended_one && $ended_two}]
            break
        }
        if {$line_one ne $line_two && ![string match {\*DATE *} $line_one]} {
            set same 0
            break
        }
    }
    close $one
    close $two
    return $same
}

note ""
note "Parasitics"
foreach corner {slow fast} {
    set path $views/${design}_$corner.spef
    set handle [open $path]
    set unit ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^\*C_UNIT (\S+)} $line -> unit]} break
    }
    close $handle
    set other $signoff_results/parasitics/$signoff_corner($corner).spef
    set same [same_spef $path $other]
    note [format "  %-5s C_UNIT %-5s %s sign-off's %s" $corner $unit [expr {$same ? "equal to" : "DIFFERS from"}] $other]
    if {!$same} { fail "${design}_$corner.spef differs from sign-off's extraction" }
}

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

note ""
note "GDS ($views/$design.gds, KLayout)"
set gds_facts {}
if {[catch {exec klayout -zz -r scripts/read_gds.py -rd gds=$views/$design.gds -rd notch=$notch 2>@1} output]} {
    fail "KLayout could not read the GDS: [lindex [split $output \n] end]"
} else {
    foreach line [split $output \n] {
        if {[regexp {^(top_cells|top_cell|bbox|notch_polygons) (.*)$} $line -> key value]} { dict set gds_facts $key $value }
    }
}
if {[dict exists $gds_facts top_cell] && [dict exists $gds_facts bbox] && [dict exists $gds_facts notch_polygons]} {
    set top [dict get $gds_facts top_cell]
    lassign [dict get $gds_facts bbox] x0 y0 x1 y1
    note "  top cell              $top ([lindex [dict get $gds_facts top_cells] 0] top cells)"
    note [format "  bounding box          (%.3f, %.3f) to (%.3f, %.3f) um" $x0 $y0 $x1 $y1]
    note "  polygons in notch     [dict get $gds_facts notch_polygons]"
    if {$top ne $design} { fail "GDS top cell is $top, not $design" }
    if {![near $x0 0] || ![near $y0 0] || ![near $x1 $die_width] || ![near $y1 $die_height]} {
        fail "GDS bounding box [dict get $gds_facts bbox], not 0 0 $die_width $die_height"
    }
    if {[dict get $gds_facts notch_polygons] != 0} { fail "the GDS has shapes in the notch" }
} else {
    fail "KLayout gave no top cell, bounding box or notch count"
}

finish
