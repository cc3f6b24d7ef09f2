# ==============================================================================
# timing_model.tcl    Liberty models of the block by mode and corner
# ==============================================================================

source flow/setup.tcl

set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set mode   [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set step   [expr {[info exists ::env(VIEW_STEP)] ? $::env(VIEW_STEP) : "measure"}]
set output [file normalize [expr {[info exists ::env(VIEW_OUTPUT)] ? $::env(VIEW_OUTPUT) : "$build_root/views"}]]
set measured [file normalize [expr {[info exists ::env(VIEW_MEASURED)] ? $::env(VIEW_MEASURED) : "$output/measure"}]]
file mkdir $measured

if {$corner ni {slow fast}} { error "VIEW_CORNER must be slow or fast, not $corner" }
if {$mode ni {func shift}} { error "VIEW_MODE must be func or shift, not $mode" }

# ------------------------------------------------------------------------------
# Characterization points
# ------------------------------------------------------------------------------

# Each point drives the clock ports and the data inputs with a cell of the
# kit and loads every output, as the chip does, and is timed in a session
# of its own. The point's table index is the slew that the chip computes
# for that driver at the pin, so the chip's own driver (sg13g2_buf_4 and
# 20 fF) falls exactly on the nominal point.
#            point      clock driver   data driver    load (pF)
set points {
             nominal    sg13g2_buf_4   sg13g2_buf_4   0.020
             clock16    sg13g2_buf_16  sg13g2_buf_4   0.020
             clock8     sg13g2_buf_8   sg13g2_buf_4   0.020
             clock2     sg13g2_buf_2   sg13g2_buf_4   0.020
             clock1     sg13g2_buf_1   sg13g2_buf_4   0.020
             data16     sg13g2_buf_4   sg13g2_buf_16  0.005
             data8      sg13g2_buf_4   sg13g2_buf_8   0.050
             data2      sg13g2_buf_4   sg13g2_buf_2   0.100
             data1      sg13g2_buf_4   sg13g2_buf_1   0.200
}
set clock_points {clock16 clock8 nominal clock2 clock1}
set data_points  {data16 data8 nominal data2 data1}

foreach {name clock_driver data_driver load} $points {
    dict set point_setting $name [list $clock_driver $data_driver $load]
}

# Held by case analysis in the shift mode and timed with it lifted, so that
# the chip can time the change of scan_en and test_mode before a shift
set held_ports {scan_en test_mode}

# Budget names of the committed SDC, kept out of the model sessions
set budget_pattern {^\s*(port_budget\s|set\s+\w+\s+\[at_mean_arrival|set_driving_cell|set_load)}

if {$step eq "measure"} {

    # --------------------------------------------------------------------------
    # Session
    # --------------------------------------------------------------------------

    set point $::env(VIEW_POINT)
    if {![dict exists $point_setting $point]} { error "unknown VIEW_POINT $point" }
    lassign [dict get $point_setting $point] clock_driver data_driver load
    set spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : "$build_root/views/${design}_$corner.spef"}]
    if {![file exists $spef]} { error "no parasitics $spef" }

    # Only this corner's Liberty is loaded. With both in one session the fast
    # model gets the slow clock-to-output, which hides hold misses at the chip.
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs { read_lef $lef }
    foreach lib $libs($corner) { read_liberty $lib }
    read_db $build_root/final/final.odb
    set_thread_count $threads

    # --------------------------------------------------------------------------
    # Constraints
    # --------------------------------------------------------------------------

    # The mode's own SDC without its port budgets, drivers and loads, which
    # each point sets. Drivers and loads go in ahead of the parasitics,
    # because OpenSTA drops a port net's parasitics when its load changes
    # after they are read.
    set handle [open [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]]
    set lines [split [read $handle] \n]
    close $handle
    set model_sdc $measured/${mode}_${corner}_$point.sdc
    set handle [open $model_sdc w]
    puts $handle [join [lsearch -all -inline -not -regexp $lines $budget_pattern] \n]
    close $handle

    set ::clock_tree_built 1
    read_sdc $model_sdc
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold  0 [all_clocks]

    proc names {objects} { lmap object $objects { get_name $object } }

    set clock_ports {}
    foreach clock [all_clocks] { lappend clock_ports {*}[names [get_property $clock sources]] }
    set clock_ports [lsort -unique $clock_ports]
    set data_inputs [lsort -dictionary [lmap port [names [all_inputs]] {
        if {$port in $clock_ports} continue
        set port
    }]]
    set outputs [lsort -dictionary [names [all_outputs]]]

    set_driving_cell -lib_cell $clock_driver -pin X [get_ports $clock_ports]
    set_driving_cell -lib_cell $data_driver  -pin X [get_ports $data_inputs]
    set_load -pin_load $load [get_ports $outputs]
    read_spef $spef

    set records {}
    proc record {args} { lappend ::records [join $args \t] }

    # --------------------------------------------------------------------------
    # Measurement
    # --------------------------------------------------------------------------

    # Every figure is taken from the port pins, with an input delay and an
    # output delay of zero against the clock under test, for each edge of
    # the data and of the clock. The launch edge is taken off the data
    # arrival, and the clock's arrival at the capturing register is the
    # target clock delay.
    proc measure_inputs {ports clock derate} {
        foreach port $ports {
            foreach data_edge {rise fall} {
                foreach clock_edge {rise fall} {
                    foreach side {max min} {
                        set path_end [lindex [find_timing_paths -${data_edge}_from [get_ports $port] \
                            -${clock_edge}_to [get_clocks $clock] -path_delay $side] 0]
                        if {$path_end eq "" || [$path_end is_unconstrained]} continue
                        set path [$path_end path]
                        set arrival [expr {[$path_end data_arrival_time] - [[$path start_path] arrival]}]
                        set kind [expr {[$path_end is_path_delay] ? "bound" : "check"}]
                        record input $port $clock $clock_edge $data_edge $side $derate $kind [$path_end check_role] \
                            [format %.6f [expr {$arrival * 1e9}]] \
                            [format %.6f [expr {[$path_end target_clk_delay] * 1e9}]] \
                            [format %.6f [expr {[$path_end margin] * 1e9}]]
                    }
                }
            }
        }
    }

    # With both clocks in phase (shift mode) a filter on one launching clock
    # can return the other's path, so the launch is read from the path's tag.
    proc launched_by {path} {
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock mark]} { error "unread tag [$path tag]" }
        list $clock [expr {$mark eq "^" ? "rise" : "fall"}]
    }

    proc measure_outputs {ports clock} {
        foreach port $ports {
            foreach data_edge {rise fall} {
                foreach clock_edge {rise fall} {
                    foreach side {max min} {
                        set path_end [lindex [find_timing_paths -${clock_edge}_from [get_clocks $clock] \
                            -${data_edge}_to [get_ports $port] -path_delay $side] 0]
                        if {$path_end eq "" || [$path_end is_unconstrained]} continue
                        if {[launched_by [$path_end path]] ne [list $clock $clock_edge]} continue
                        set launch [[sta::find_clock $clock] time $clock_edge]
                        set arrival [expr {[$path_end data_arrival_time] - $launch}]
                        set slew [get_property [get_ports $port] slew_${side}_$data_edge]
                        record output $port $clock $clock_edge $data_edge $side \
                            [format %.6f [expr {$arrival * 1e9}]] [format %.6f $slew]
                    }
                }
            }
        }
    }

    # Inputs are measured while the outputs carry no output delay, and the
    # outputs while the inputs carry no input delay, so that a path from an
    # input port to an output port stands neither for a register's check nor
    # for a clock-to-output arc.
    proc measure_all {inputs outputs derate} {
        foreach clock [names [all_clocks]] {
            set_input_delay 0 -clock $clock [get_ports $inputs]
            measure_inputs $inputs $clock $derate
            unset_input_delay -clock $clock [get_ports $inputs]
            if {$derate eq "underated" && [llength $outputs]} {
                set_output_delay 0 -clock $clock [get_ports $outputs]
                measure_outputs $outputs $clock
                unset_output_delay -clock $clock [get_ports $outputs]
            }
        }
    }

    # Paths from an input port to an output port (the resets in the shift
    # mode, through the registers' asynchronous clear)
    proc measure_through {inputs outputs} {
        set clock [lindex [names [all_clocks]] 0]
        set_input_delay 0 -clock $clock [get_ports $inputs]
        set_output_delay 0 -clock $clock [get_ports $outputs]
        foreach port $inputs {
            set reached {}
            foreach path_end [find_timing_paths -from [get_ports $port] -to [get_ports $outputs] -path_delay max \
                                  -group_path_count 100000 -endpoint_path_count 1] {
                if {![$path_end is_unconstrained]} { lappend reached [get_name [$path_end pin]] }
            }
            foreach output [lsort -unique $reached] {
                foreach data_edge {rise fall} {
                    foreach output_edge {rise fall} {
                        foreach side {max min} {
                            set path_end [lindex [find_timing_paths -${data_edge}_from [get_ports $port] \
                                -${output_edge}_to [get_ports $output] -path_delay $side] 0]
                            if {$path_end eq "" || [$path_end is_unconstrained]} continue
                            record through $port $output $data_edge $output_edge $side \
                                [format %.6f [expr {[$path_end data_arrival_time] * 1e9}]] \
                                [format %.6f [get_property [get_ports $output] slew_${side}_$output_edge]]
                        }
                    }
                }
            }
        }
        unset_input_delay -clock $clock [get_ports $inputs]
        unset_output_delay -clock $clock [get_ports $outputs]
    }

    foreach clock [names [all_clocks]] {
        record clock $clock [names [get_property [get_clocks $clock] sources]]
    }

    # Port nets as the chip's driver sees them, wire and pins together
    foreach port [concat $clock_ports $data_inputs] {
        set net [[[sta::find_pin $port] term] net]
        set farads [expr {$net eq "NULL" ? 0.0 : [$net capacitance [sta::cmd_scene] max]}]
        record pin $port input [format %.6f [expr {$farads * 1e12}]]
    }
    foreach port $outputs { record pin $port output 0.0 }

    # Checks carry the derates, since the chip's derate reaches only the
    # model's delay arcs. Clock-to-output arcs are written without them.
    measure_all $data_inputs $outputs derated
    unset_timing_derate
    measure_all $data_inputs $outputs underated
    measure_through $data_inputs $outputs

    # Insertion at the registers, without derates
    foreach clock [names [all_clocks]] {
        lassign [::clock_arrival::measure $clock] name pins means
        set times {}
        dict for {pin corners} $pins { dict for {- time} $corners { lappend times $time } }
        if {![llength $times]} { error "no register latency for $clock" }
        record insertion $clock [format %.6f [expr {[tcl::mathfunc::min {*}$times] * 1e9}]] \
            [format %.6f [expr {[tcl::mathfunc::max {*}$times] * 1e9}]]
    }

    # Held ports with their case analysis lifted, derated and not
    if {$mode eq "shift"} {
        set held [lmap port $held_ports { if {$port ni $data_inputs} { error "$port is no data input" }; set port }]
        foreach port $held { unset_case_analysis [get_ports $port] }
        measure_all $held {} underated
        measure_through $held $outputs
        foreach line [lsearch -all -inline -regexp $lines {^\s*set_timing_derate\s}] { eval $line }
        measure_all $held {} derated
    }

    # Footprint of the L, from the die outline
    set block [ord::get_db_block]
    set outline [[$block getDieAreaPolygon] getPoints]
    set count [$outline size]
    set twice 0
    for {set index 0} {$index < $count} {incr index} {
        set this [$outline get $index]
        set next [$outline get [expr {($index + 1) % $count}]]
        set twice [expr {$twice + double([$this getX]) * [$next getY] - double([$next getX]) * [$this getY]}]
    }
    set dbu [$block getDbUnitsPerMicron]
    record area [format %.4f [expr {abs($twice) / 2.0 / $dbu / $dbu}]]

    set handle [open $measured/${mode}_${corner}_$point.tsv w]
    puts $handle [join $records \n]
    close $handle
    exit
}

if {$step ne "write"} { error "VIEW_STEP must be measure or write, not $step" }

# ------------------------------------------------------------------------------
# Measurements
# ------------------------------------------------------------------------------

set derated [expr {[info exists ::env(VIEW_DERATE)] ? $::env(VIEW_DERATE) : 1}]
set check_derate [expr {$derated ? "derated" : "underated"}]

foreach point [dict keys $point_setting] {
    set path $measured/${mode}_${corner}_$point.tsv
    if {![file exists $path]} { error "no measurement $path" }
    set handle [open $path]
    foreach line [split [string trimright [read $handle] \n] \n] {
        set fields [split $line \t]
        switch [lindex $fields 0] {
            pin       { dict set pins [lindex $fields 1] [lrange $fields 2 3] }
            clock     { dict set clock_port [lindex $fields 1] [lindex $fields 2] }
            area      { set area [lindex $fields 1] }
            insertion { dict set insertion [lindex $fields 1] $point [lrange $fields 2 3] }
            input {
                lassign $fields - port clock clock_edge data_edge side derate kind role arrival clock_delay margin
                if {$derate ne $check_derate} continue
                dict set checks [list $port $clock $clock_edge $side] $data_edge $point [list $kind $role $arrival $clock_delay $margin]
            }
            output {
                lassign $fields - port clock clock_edge data_edge side arrival slew
                dict set delays [list $port $clock $clock_edge $side] $data_edge $point [list $arrival $slew]
            }
            through {
                lassign $fields - port output_port data_edge output_edge side arrival slew
                dict set through [list $output_port $port $side] $output_edge $data_edge $point [list $arrival $slew]
            }
            default { error "unread line in $path: $line" }
        }
    }
    close $handle
}
if {![info exists area]} { error "no footprint in the nominal measurement" }
if {![info exists through]} { set through {} }

# ------------------------------------------------------------------------------
# Drivers at the pins
# ------------------------------------------------------------------------------

# The chip's driver delay and slew at each model pin, for every driver of
# the points, with the pin's capacitance as its only load. OpenSTA puts a
# driving cell's delay on the port's net, so the SDC's net derate scales it
# at the block and at the chip alike.
read_liberty $cell_lib($corner)
set probe {}
dict for {port setting} $pins {
    lassign $setting direction capacitance
    if {$direction ne "input"} continue
    set class [expr {$port in [dict values $clock_port] ? 0 : 1}]
    foreach point [dict keys $point_setting] {
        dict set probe [list $port [lindex [dict get $point_setting $point] $class]] $capacitance
    }
}
set probe_netlist $measured/probe_${mode}_$corner.v
set probe_inputs {}
set probe_outputs {}
set probe_lines {}
set index 0
dict for {key capacitance} $probe {
    lappend probe_inputs in_$index
    lappend probe_outputs out_$index
    lappend probe_lines "  assign out_$index = in_$index;"
    dict set probe_index $key $index
    incr index
}
set handle [open $probe_netlist w]
puts $handle "module probe ([join [concat $probe_inputs $probe_outputs] {, }]);"
puts $handle "  input [join $probe_inputs {, }];"
puts $handle "  output [join $probe_outputs {, }];"
puts $handle [join $probe_lines \n]
puts $handle "endmodule"
close $handle
read_verilog $probe_netlist
link_design probe
create_clock -name virtual -period 10
set_input_delay 0 -clock virtual [all_inputs]
set_output_delay 0 -clock virtual [all_outputs]
dict for {key number} $probe_index {
    lassign $key port driver
    set_driving_cell -lib_cell $driver -pin X [get_ports in_$number]
    set_load -pin_load [dict get $probe $key] [get_ports out_$number]
}

# Late, early and underated delay, and slew, for each pin, driver and edge
set handle [open [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]]
set derate_lines [lsearch -all -inline -regexp [split [read $handle] \n] {^\s*set_timing_derate\s}]
close $handle
if {![llength $derate_lines]} { error "the $mode SDC sets no derates" }
proc probe_pass {side column} {
    dict for {key number} $::probe_index {
        foreach edge {rise fall} {
            set path_end [lindex [find_timing_paths -${edge}_to [get_ports out_$number] -path_delay $side] 0]
            if {$path_end eq ""} { error "no driver path to [lindex $key 0]" }
            dict set ::drivers [list {*}$key $edge] $column [expr {[$path_end data_arrival_time] * 1e9}]
            dict set ::drivers [list {*}$key $edge] slew [get_property [get_ports out_$number] slew_max_$edge]
        }
    }
}
foreach line $derate_lines { eval $line }
probe_pass max late
probe_pass min early
unset_timing_derate
probe_pass max nominal

# {delay slew} of a pin at a point; delay is late, early or nominal
proc driver_of {port point edge {delay nominal}} {
    set class [expr {$port in [dict values $::clock_port] ? 0 : 1}]
    set figures [dict get $::drivers [list $port [lindex [dict get $::point_setting $point] $class] $edge]]
    list [dict get $figures $delay] [dict get $figures slew]
}

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

# The figure at each point, taken from the pin: a check subtracts the data
# driver's delay and adds the clock driver's, and a bound ignores the clock
# as the SDC's set_max_delay -ignore_clock_latency does.
proc check_figure {port clock clock_edge data_edge side point} {
    lassign [dict get $::checks [list $port $clock $clock_edge $side] $data_edge $point] kind role arrival clock_delay margin
    if {!$::derated} {
        lassign {nominal nominal} data_delay clock_delay_kind
    } elseif {$side eq "max"} {
        lassign {late early} data_delay clock_delay_kind
    } else {
        lassign {early late} data_delay clock_delay_kind
    }
    set data [expr {$arrival - [lindex [driver_of $port $point $data_edge $data_delay] 0]}]
    set clock_pin [dict get $::clock_port $clock]
    set clock_arrival [expr {$clock_delay - [lindex [driver_of $clock_pin $point $clock_edge $clock_delay_kind] 0]}]
    if {$kind eq "bound"} { return [expr {$data + $margin}] }
    if {$side eq "max"} { return [expr {$data + $margin - $clock_arrival}] }
    return [expr {$clock_arrival + $margin - $data}]
}

proc delay_figure {port clock clock_edge data_edge side item point} {
    lassign [dict get $::delays [list $port $clock $clock_edge $side] $data_edge $point] arrival slew
    if {$item eq "slew"} { return $slew }
    return [expr {$arrival - [lindex [driver_of [dict get $::clock_port $clock] $point $clock_edge] 0]}]
}

# Two points apart, a table is the nominal figure with the change that each
# index makes on its own.
proc table {figure first_points second_points} {
    set nominal [{*}$figure nominal]
    set rows {}
    foreach first $first_points {
        set first_change [expr {[{*}$figure $first] - $nominal}]
        set row [lmap second $second_points { format %.5f [expr {[{*}$figure $second] + $first_change}] }]
        lappend rows "\"[join $row {, }]\""
    }
    return $rows
}

proc index_text {values} { join [lmap value $values { format %.5f $value }] {, } }

set load_points [lsort -command {apply {{one two} {
    expr {[lindex [dict get $::point_setting $one] 2] < [lindex [dict get $::point_setting $two] 2] ? -1 : 1}
}}} $data_points]
set load_index [index_text [lmap point $load_points { lindex [dict get $point_setting $point] 2 }]]

# A pin's points in the order of the slew that each gives there. At a light
# pin two drivers can give nearly the same slew, and the nominal point is
# then the one kept.
proc slew_points {port edge point_list} {
    set ranked [lsort -real -index 1 [lmap point $point_list { list $point [lindex [driver_of $port $point $edge] 1] }]]
    set kept {}
    foreach entry $ranked {
        set last [lindex $kept end]
        if {[llength $kept] && [lindex $entry 1] - [lindex $last 1] < 0.0005} {
            if {[lindex $entry 0] ne "nominal"} continue
            set kept [lreplace $kept end end]
        }
        lappend kept $entry
    }
    return [lmap entry $kept { lindex $entry 0 }]
}
proc slew_index {port edge point_list} {
    index_text [lmap point $point_list { lindex [driver_of $port $point $edge] 1 }]
}

proc timing_type {role side clock_edge} {
    set edge [expr {$clock_edge eq "rise" ? "rising" : "falling"}]
    foreach kind {recovery removal setup hold} {
        if {[string match *$kind* $role]} { return ${kind}_$edge }
    }
    error "check role $role is not modelled"
}

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Leakage of the whole block from the workload, and the dynamic power of
# each clock domain as energy on its clock pin, half on each edge. The
# dynamic power comes from the workload in the func models and from the
# scan shift activity in the shift models.
set power_folder [file normalize [expr {[info exists ::env(VIEW_POWER)] ? $::env(VIEW_POWER) : $output}]]
set power_files [list func $power_folder/${design}_power_$corner.txt]
if {$mode eq "shift"} { lappend power_files shift $power_folder/${design}_power_shift_$corner.txt }
foreach {kind power_file} $power_files {
    if {![file exists $power_file]} { error "no power figures $power_file" }
    set handle [open $power_file]
    foreach line [split [string trim [read $handle]] \n] {
        if {[regexp {^\s*#} $line]} continue
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} { error "unread line in $power_file: $line" }
        dict set power $kind [lindex $line 0] [lindex $line 1]
    }
    close $handle
    foreach key {leakage clk_dynamic aclk_dynamic clk_frequency_hz aclk_frequency_hz} {
        if {![dict exists $power $kind $key]} { error "$power_file gives no $key" }
    }
}
set leakage_nw [format %.3f [expr {[dict get $power func leakage] * 1e9}]]
foreach clock {clk aclk} {
    set dynamic   [dict get $power $mode ${clock}_dynamic]
    set frequency [dict get $power $mode ${clock}_frequency_hz]
    set energy_pj($clock) [format %.6f [expr {$dynamic / $frequency / 2 * 1e12}]]
}

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

set handle [open $cell_lib($corner)]
set kit_text [read $handle]
close $handle
foreach key {nom_process nom_temperature nom_voltage} {
    if {![regexp "\n\\s*$key\\s*:\\s*(\[-0-9.\]+)\\s*;" $kit_text -> kit($key)]} { error "no $key in $cell_lib($corner)" }
}
set thresholds {}
foreach key {input_threshold_pct_fall input_threshold_pct_rise output_threshold_pct_fall output_threshold_pct_rise
             slew_derate_from_library slew_lower_threshold_pct_fall slew_lower_threshold_pct_rise
             slew_upper_threshold_pct_fall slew_upper_threshold_pct_rise} {
    if {![regexp "\n\\s*$key\\s*:\\s*(\[-0-9.\]+)\\s*;" $kit_text -> value]} { error "no $key in $cell_lib($corner)" }
    lappend thresholds "  $key : $value;"
}

set clock_names [dict keys $clock_port]
set clock_pins  [dict values $clock_port]
proc clock_of_pin {pin} { lindex [dict keys $::clock_port] [lsearch [dict values $::clock_port] $pin] }

proc check_groups {port} {
    set lines {}
    dict for {key edges} $::checks {
        lassign $key name clock clock_edge side
        if {$name ne $port} continue
        set clock_pin [dict get $::clock_port $clock]
        set by_type {}
        dict for {data_edge figures} $edges {
            set role [lindex [dict get $figures nominal] 1]
            dict lappend by_type [timing_type $role $side $clock_edge] $data_edge
        }
        dict for {type data_edges} $by_type {
            lappend lines "      timing () {" "        related_pin : \"$clock_pin\";" "        timing_type : $type;"
            set clock_points [slew_points $clock_pin $clock_edge $::clock_points]
            foreach data_edge $data_edges {
                set data_points [slew_points $port $data_edge $::data_points]
                set figure [list check_figure $port $clock $clock_edge $data_edge $side]
                lappend lines "        ${data_edge}_constraint (check_template) {" \
                    "          index_1 (\"[slew_index $clock_pin $clock_edge $clock_points]\");" \
                    "          index_2 (\"[slew_index $port $data_edge $data_points]\");" \
                    "          values ([join [table $figure $clock_points $data_points] {, }]);" "        }"
            }
            lappend lines "      }"
        }
    }
    return $lines
}

# An arc with no early path at the block (a false hold path) gets its late
# figures in the early model too, which OpenSTA would take in any case, so
# that both models of a pair hold the same arcs.
proc delay_groups {port side} {
    set lines {}
    dict for {key edges} $::delays {
        lassign $key name clock clock_edge delay_side
        if {$name ne $port} continue
        if {$delay_side ne $side && ($side eq "max" || [dict exists $::delays [list $name $clock $clock_edge min]])} continue
        set clock_pin [dict get $::clock_port $clock]
        lappend lines "      timing () {" "        related_pin : \"$clock_pin\";" \
            "        timing_type : [expr {$clock_edge eq "rise" ? "rising_edge" : "falling_edge"}];" \
            "        timing_sense : non_unate;"
        set clock_points [slew_points $clock_pin $clock_edge $::clock_points]
        dict for {data_edge figures} $edges {
            foreach item {delay slew} group [list cell_$data_edge ${data_edge}_transition] {
                set figure [list delay_figure $port $clock $clock_edge $data_edge $delay_side $item]
                lappend lines "        $group (delay_template) {" \
                    "          index_1 (\"[slew_index $clock_pin $clock_edge $clock_points]\");" \
                    "          index_2 (\"$::load_index\");" \
                    "          values ([join [table $figure $clock_points $::load_points] {, }]);" "        }"
            }
        }
        lappend lines "      }"
    }
    return $lines
}

proc clock_groups {pin} {
    set clock [clock_of_pin $pin]
    set lines {}
    set clock_points [slew_points $pin rise $::clock_points]
    foreach type {min_clock_tree_path max_clock_tree_path} column {0 1} {
        set values [lmap point $clock_points {
            format %.5f [expr {[lindex [dict get $::insertion $clock $point] $column] - [lindex [driver_of $pin $point rise] 0]}]
        }]
        lappend lines "      timing () {" "        timing_type : $type;" "        timing_sense : positive_unate;" \
            "        cell_rise (insertion_template) {" \
            "          index_1 (\"[slew_index $pin rise $clock_points]\");" \
            "          values (\"[join $values {, }]\");" "        }" "      }"
    }
    lappend lines "      internal_power () {" \
        "        rise_power (scalar) { values (\"$::energy_pj($clock)\"); }" \
        "        fall_power (scalar) { values (\"$::energy_pj($clock)\"); }" "      }"
    return $lines
}

# An arc from an input port to an output gets a table over the input's slew
# and the output's load. The data points change both at once, so the load's
# share of each point is taken from a clock-to-output arc of the same output,
# which ends in the same output stage, and the rest is the slew's share. A
# non-unate arc gives each output edge the input edge that is worse at the
# nominal point.
proc load_share {output output_edge side item point} {
    foreach key [lsort [dict keys $::delays]] {
        lassign $key name clock clock_edge delay_side
        if {$name ne $output || $delay_side ne $side || ![dict exists $::delays $key $output_edge]} continue
        return [expr {[delay_figure $name $clock $clock_edge $output_edge $side $item $point] \
                      - [delay_figure $name $clock $clock_edge $output_edge $side $item nominal]}]
    }
    error "$output has no clock-to-output arc to take the load's share from"
}

proc through_figure {output port output_edge data_edge side item point} {
    lassign [dict get $::through [list $output $port $side] $output_edge $data_edge $point] arrival slew
    if {$item eq "slew"} { return $slew }
    return [expr {$arrival - [lindex [driver_of $port $point $data_edge] 0]}]
}

proc through_groups {output side} {
    set lines {}
    dict for {key edges} $::through {
        lassign $key name port through_side
        if {$name ne $output} continue
        if {$through_side ne $side && ($side eq "max" || [dict exists $::through [list $name $port min]])} continue
        lappend lines "      timing () {" "        related_pin : \"$port\";" "        timing_type : combinational;" \
            "        timing_sense : non_unate;"
        dict for {output_edge inputs} $edges {
            set worst ""
            dict for {data_edge -} $inputs {
                set delay [through_figure $name $port $output_edge $data_edge $through_side delay nominal]
                if {$worst eq "" || ($through_side eq "max" ? $delay > $worst_delay : $delay < $worst_delay)} {
                    lassign [list $data_edge $delay] worst worst_delay
                }
            }
            set slew_points [slew_points $port $worst $::data_points]
            foreach item {delay slew} group [list cell_$output_edge ${output_edge}_transition] {
                set nominal [through_figure $name $port $output_edge $worst $through_side $item nominal]
                set rows {}
                foreach first $slew_points {
                    set slew_share [expr {[through_figure $name $port $output_edge $worst $through_side $item $first] - $nominal \
                                          - [load_share $name $output_edge $through_side $item $first]}]
                    set row [lmap second $::load_points {
                        format %.5f [expr {$nominal + $slew_share + [load_share $name $output_edge $through_side $item $second]}]
                    }]
                    lappend rows "\"[join $row {, }]\""
                }
                lappend lines "        $group (delay_template) {" \
                    "          index_1 (\"[slew_index $port $worst $slew_points]\");" \
                    "          index_2 (\"$::load_index\");" \
                    "          values ([join $rows {, }]);" "        }"
            }
        }
        lappend lines "      }"
    }
    return $lines
}

proc pin_lines {port side} {
    lassign [dict get $::pins $port] direction capacitance
    set lines [list "    pin (\"$port\") {" "      direction : $direction;"]
    if {$direction eq "input"} { lappend lines "      capacitance : [format %.6f $capacitance];" }
    if {$port in $::clock_pins} {
        lappend lines "      clock : true;" {*}[clock_groups $port]
    } elseif {$direction eq "input"} {
        lappend lines {*}[check_groups $port]
    } else {
        lappend lines {*}[delay_groups $port $side] {*}[through_groups $port $side]
    }
    lappend lines "    }"
    return $lines
}

set library [expr {$mode eq "func" ? "${design}_$corner" : "${design}_shift_$corner"}]
regexp {sg13g2_stdcell_(\w+)\.lib$} $cell_lib($corner) -> conditions

# Buses of the netlist, by their base names
set buses {}
foreach port [lsort -dictionary [dict keys $pins]] {
    if {[regexp {^(.*)\[([0-9]+)\]$} $port -> base bit]} { dict lappend buses $base $bit }
}

foreach side {max min} {
    set name [expr {$side eq "max" ? $library : "${library}_min"}]
    set lines [list "/* $name: [expr {$mode eq "func" ? "functional" : "scan shift"}] mode, $conditions," \
        "   [expr {$side eq "max" ? "late" : "early"}] delay arcs, written by flow/timing_model.tcl */" \
        "library ($name) {" \
        "  delay_model : table_lookup;" "  time_unit : \"1ns\";" "  voltage_unit : \"1V\";" "  current_unit : \"1uA\";" \
        "  pulling_resistance_unit : \"1kohm\";" "  leakage_power_unit : \"1nW\";" "  capacitive_load_unit (1, pf);" \
        "  nom_process : $kit(nom_process);" "  nom_temperature : $kit(nom_temperature);" "  nom_voltage : $kit(nom_voltage);" \
        {*}$thresholds \
        "  voltage_map (VDD, $kit(nom_voltage));" "  voltage_map (VSS, 0);" \
        "  lu_table_template (check_template) {" "    variable_1 : related_pin_transition;" \
        "    variable_2 : constrained_pin_transition;" "    index_1 (\"1, 2, 3, 4, 5\");" "    index_2 (\"1, 2, 3, 4, 5\");" "  }" \
        "  lu_table_template (delay_template) {" "    variable_1 : input_net_transition;" \
        "    variable_2 : total_output_net_capacitance;" "    index_1 (\"1, 2, 3, 4, 5\");" "    index_2 (\"1, 2, 3, 4, 5\");" "  }" \
        "  lu_table_template (insertion_template) {" "    variable_1 : input_net_transition;" "    index_1 (\"1, 2, 3, 4, 5\");" "  }"]
    dict for {base bits} $buses {
        set width [llength $bits]
        lappend lines "  type (${base}_bus) {" "    base_type : array;" "    data_type : bit;" "    bit_width : $width;" \
            "    bit_from : [tcl::mathfunc::max {*}$bits];" "    bit_to : [tcl::mathfunc::min {*}$bits];" "    downto : true;" "  }"
    }
    lappend lines "  cell ($design) {" "    area : $area;" "    is_macro_cell : true;" "    interface_timing : true;" \
        "    cell_leakage_power : $leakage_nw;" \
        "    pg_pin (VDD) {" "      pg_type : primary_power;" "      voltage_name : VDD;" "    }" \
        "    pg_pin (VSS) {" "      pg_type : primary_ground;" "      voltage_name : VSS;" "    }"
    set done {}
    foreach port [lsort -dictionary [dict keys $pins]] {
        if {[regexp {^(.*)\[([0-9]+)\]$} $port -> base bit]} {
            if {[dict exists $done $base]} continue
            dict set done $base 1
            lassign [dict get $pins $port] direction
            lappend lines "    bus (\"$base\") {" "      bus_type : ${base}_bus;" "      direction : $direction;"
            foreach member [lsort -integer -decreasing [dict get $buses $base]] {
                foreach line [pin_lines "$base\[$member\]" $side] { lappend lines "  $line" }
            }
            lappend lines "    }"
        } else {
            lappend lines {*}[pin_lines $port $side]
        }
    }
    lappend lines "  }" "}"
    set handle [open $output/$name.lib w]
    puts $handle [join $lines \n]
    close $handle
    puts "wrote $output/$name.lib"
}
