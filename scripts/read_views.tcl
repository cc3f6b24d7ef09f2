# ==============================================================================
# read_views.tcl    Hand-off views read back as the chip reads them
# ==============================================================================

source flow/setup.tcl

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

# Frozen outline of the specification, section 8
set die_width    2298.24
set die_height   1640.52
set notch_width  919.20
set notch_height 737.10

set bottom_signal_layer Metal2
set top_signal_layer    Metal5
set supply_layer        TopMetal1

# Ports whose Liberty figures are set beside sign-off's. write_timing_model
# leaves the SDC's derates out of the model, which is worth up to 5% of the
# block's clock latency (about 0.2 ns at the slow corner) on a port, so only
# a larger difference fails.
set sample_ports    {dec_apr_data[0] dec_ext_data[0] s_axi_rdata[0]}
set slack_tolerance 0.3

set lines    {}
set failures {}
file delete $report

proc note {text} { lappend ::lines $text }
proc fail {text} {
    lappend ::failures $text
    lappend ::lines "FAIL $text"
}
proc near {a b} { expr {abs($a - $b) < 0.0005} }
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

set files [list $views/$design.gds $lef $views/$design.v \
                $views/${design}_slow.lib $views/${design}_fast.lib \
                $views/${design}_slow.spef $views/${design}_fast.spef \
                $views/${design}_func.sdc $views/${design}_shift.sdc \
                $results/netlist.txt $results/netlist.log]
foreach corner {slow fast} {
    lappend files $signoff_results/parasitics/$signoff_corner($corner).spef \
                  $signoff_results/timing/func/$signoff_corner($corner)/sta.tsv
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

define_corners slow fast
foreach corner {slow fast} {
    read_liberty -corner $corner $cell_lib($corner)
    read_liberty -corner $corner $views/${design}_$corner.lib
}

note ""
note "Liberty"
foreach corner {slow fast} {
    set library [sta::find_liberty ${design}_$corner]
    if {$library eq "NULL" || [$library find_liberty_cell $design] eq "NULL"} {
        fail "${design}_$corner.lib holds no cell $design"
        continue
    }
    set pins {}
    foreach port [get_lib_pins ${design}_$corner/$design/*] {
        if {[$port is_bus] || [$port is_pwr_gnd]} continue
        dict set pins [get_name $port] [get_property $port direction]
    }
    set lib_pins($corner) $pins

    # OpenSTA keeps no pg_pin as a port, so the supply pins are read from the text.
    set handle [open $views/${design}_$corner.lib]
    set supplies [lsort [lmap {- name} [regexp -all -inline {pg_pin\("?(\w+)"?\)} [read $handle]] { set name }]]
    close $handle
    note [format "  %-5s %3d signal pins, supply pins %s" $corner [dict size $pins] $supplies]
    if {$supplies ne [lsort $lef_supplies]} { fail "${design}_$corner.lib has supply pins {$supplies}, the LEF {$lef_supplies}" }
}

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
set counts [list LEF [dict size $lef_pins] "Liberty slow" [dict size $lib_pins(slow)] \
                 "Liberty fast" [dict size $lib_pins(fast)] netlist [dict size $netlist_pins]]
foreach {view count} $counts { note [format "  %-13s %4d" $view $count] }
foreach {view pins} [list "Liberty slow" $lib_pins(slow) "Liberty fast" $lib_pins(fast) netlist $netlist_pins] {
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
set directions {}
set bits {}
foreach name [lsort -dictionary [dict keys $lef_pins]] {
    set base $name
    regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
    dict set directions $base [dict get $lef_pins $name]
    if {$base ne $name} { dict lappend bits $base $bit }
}
set declarations {}
set connections  {}
dict for {base direction} $directions {
    set range ""
    if {[dict exists $bits $base]} {
        set range "\[[tcl::mathfunc::max {*}[dict get $bits $base]]:[tcl::mathfunc::min {*}[dict get $bits $base]]\] "
    }
    lappend declarations "  $direction $range$base;"
    lappend connections "    .$base\($base\)"
}
set wrapper $results/wrapper.v
set handle [open $wrapper w]
puts $handle "module ${design}_wrapper ([join [dict keys $directions] {, }]);"
puts $handle [join $declarations \n]
puts $handle "  $design u_block (\n[join $connections ",\n"]\n  );"
puts $handle "endmodule"
close $handle

read_verilog $wrapper
link_design ${design}_wrapper
set instance [[ord::get_db_block] findInst u_block]
note ""
note "Wrapper ($wrapper)"
note "  u_block master        [[$instance getMaster] getName], [llength [$instance getITerms]] pins"

# ------------------------------------------------------------------------------
# Timing against sign-off
# ------------------------------------------------------------------------------

# Budgets, periods and uncertainty as the delivered functional SDC states them
set handle [open $views/${design}_func.sdc]
set sdc [read $handle]
close $handle
foreach {- clock period} [regexp -all -inline -line {^create_clock -name (\S+) -period ([0-9.]+)} $sdc] {
    set clock_period($clock) $period
}
foreach {- side value clock} [regexp -all -inline -line {^set_clock_uncertainty -(setup|hold) ([0-9.]+) (\S+)$} $sdc] {
    set uncertainty($clock,$side) $value
}
set readable 1
foreach side {early late} {
    if {![regexp -line "^set_timing_derate -$side (\[0-9.\]+)$" $sdc -> derate($side)]} {
        fail "no $side derate in ${design}_func.sdc"
        set readable 0
    }
}
foreach port $sample_ports {
    set pattern "^set_(input|output)_delay (\[0-9.\]+) -clock \\\[get_clocks \\{(\\S+)\\}\\\] -(max|min) .*\\\[get_ports \\{[string map {[ \\[ ] \\]} $port]\\}\\\]$"
    foreach {- kind value clock side} [regexp -all -inline -line $pattern $sdc] {
        set budget($port,$side) $value
        set port_clock($port) $clock
        set port_kind($port) $kind
    }
    if {![info exists budget($port,max)] || ![info exists budget($port,min)]} {
        fail "no budget for $port in ${design}_func.sdc"
        set readable 0
    }
}
if {!$readable} { finish }

# Sign-off's slack of each sample port, and the latency of the register
# that its budgets count from
foreach corner {slow fast} {
    set handle [open $signoff_results/timing/func/$signoff_corner($corner)/sta.tsv]
    while {[gets $handle line] >= 0} {
        set fields [split $line \t]
        switch [lindex $fields 0] {
            reference { set reference($corner,[lindex $fields 1]) [lindex $fields 3] }
            slack {
                lassign $fields - side check - slack to from
                foreach port $sample_ports {
                    if {$port ne ($port_kind($port) eq "input" ? $from : $to)} continue
                    set key $port,$corner,$side
                    if {![info exists signoff($key)] || $slack < $signoff($key)} { set signoff($key) $slack }
                }
            }
        }
    }
    close $handle
}

foreach clock [array names clock_period] {
    create_clock -name $clock -period $clock_period($clock) [get_ports $clock]
    set_clock_uncertainty -setup $uncertainty($clock,setup) [get_clocks $clock]
    set_clock_uncertainty -hold  $uncertainty($clock,hold)  [get_clocks $clock]
}
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell $driver_cell -pin X [all_inputs]
set_load 0.020 [all_outputs]

# A budget counts from the reference register's clock arrival, which the
# chip sees only as a number, so each corner is set and timed in turn.
# Sign-off gives the arrival midway between early and late and times a
# budget from its late arrival for setup and its early one for hold, so the
# derates of the SDC are applied to it here. The model's own arcs are not
# derated again.
note ""
note "Sample ports, functional mode (ns, outputs from the clock port)"
note [format "  %-16s %-6s %-5s %-14s %8s %8s %8s %8s" port check corner figure value "slack" signoff difference]
foreach corner {slow fast} {
    foreach port $sample_ports {
        if {![dict exists $lef_pins $port]} { fail "$port is no pin of the wrapper"; continue }
        set clock $port_clock($port)
        if {![info exists reference($corner,$clock)]} { fail "sign-off gives no reference latency of $clock at $corner"; continue }
        set early [expr {$reference($corner,$clock) * $derate(early)}]
        set late  [expr {$reference($corner,$clock) * $derate(late)}]
        if {$port_kind($port) eq "input"} {
            set_input_delay -clock $clock -max [expr {$late + $budget($port,max)}] [get_ports $port]
            set_input_delay -clock $clock -min [expr {$early + $budget($port,min)}] [get_ports $port]
            set ends [list -from [get_ports $port]]
        } else {
            set_output_delay -clock $clock -max [expr {$budget($port,max) - $early}] [get_ports $port]
            set_output_delay -clock $clock -min [expr {$budget($port,min) - $late}] [get_ports $port]
            set ends [list -to [get_ports $port]]
        }
        foreach side {max min} check {setup hold} {
            set path_end [lindex [find_timing_paths {*}$ends -path_delay $side -scenes $corner] 0]
            if {$path_end eq ""} { fail "no $check path at $port at $corner"; continue }
            set slack [expr {[$path_end slack] * 1e9}]
            if {$port_kind($port) eq "input"} {
                set figure "$check time"
                set value [expr {[$path_end margin] * 1e9}]
            } else {
                set figure "clock to output"
                set value [expr {[$path_end data_arrival_time] * 1e9}]
            }
            if {![info exists signoff($port,$corner,$side)]} {
                fail "sign-off gives no $check slack at $port at $corner"
                continue
            }
            set difference [expr {$slack - $signoff($port,$corner,$side)}]
            note [format "  %-16s %-6s %-5s %-14s %8.3f %8.3f %8.3f %8.3f" $port $check $corner $figure $value $slack \
                      $signoff($port,$corner,$side) $difference]
            if {abs($difference) > $slack_tolerance} {
                fail "$port $check at $corner: the model gives [format %.3f $slack] ns, sign-off [format %.3f $signoff($port,$corner,$side)] ns"
            }
        }
    }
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
