# ==============================================================================
# read_timing.tcl    Port slacks of the block and of its models
# ==============================================================================

source flow/setup.tcl
source scripts/wrapper.tcl

set step    $::env(READ_STEP)
set mode    $::env(READ_MODE)
set corner  $::env(READ_CORNER)
set point   [expr {[info exists ::env(READ_POINT)] ? $::env(READ_POINT) : "nominal"}]
set views   $build_root/views
set results [file normalize [expr {[info exists ::env(READ_BACK)] ? $::env(READ_BACK) : "$views/read_back"}]]
set signoff_results [file normalize [expr {[info exists ::env(SIGNOFF_RESULTS)] ? $::env(SIGNOFF_RESULTS) : "build/signoff/$design"}]]
file mkdir $results

if {$step ni {block chip}} { error "READ_STEP must be block or chip, not $step" }
if {$mode ni {func shift}} { error "READ_MODE must be func or shift, not $mode" }
if {$corner ni {slow fast}} { error "READ_CORNER must be slow or fast, not $corner" }

# ------------------------------------------------------------------------------
# Read-back points
# ------------------------------------------------------------------------------

# The nominal point is the chip's set-up of the integration notes. The weak
# point drives every input with sg13g2_buf_1 and loads every output with
# 100 fF. The between point puts the slew at the clock pins, most data pins'
# slew and the load each between two characterization points of the models.
# The kit's buffers come in steps of two in strength, so the clock pins take
# an inverter and the data pins a buffer behind a slow ramp.
#            point      clock driver    data driver    ramp (ns)   load (pF)
set read_points {
             nominal    sg13g2_buf_4    sg13g2_buf_4   0.0         0.020
             weak       sg13g2_buf_1    sg13g2_buf_1   0.0         0.100
             between    sg13g2_inv_8    sg13g2_buf_4   0.15        0.035
}
foreach {name clock_driver data_driver ramp load} $read_points {
    dict set point_setting $name [list $clock_driver $data_driver $ramp $load]
}
if {![dict exists $point_setting $point]} { error "READ_POINT must be one of [dict keys $point_setting], not $point" }
lassign [dict get $point_setting $point] clock_driver data_driver data_ramp output_load
if {$point eq "nominal" && $data_driver ne $driver_cell} { error "the nominal point's driver is not $driver_cell" }
set suffix [expr {$point eq "nominal" ? "" : "_$point"}]

# Drivers and loads of the point, for the clock ports of the mode's SDC
proc point_drivers {clock_ports} {
    set data_inputs [lmap port [get_ports -filter "direction == input" *] {
        if {[get_name $port] in $clock_ports} continue
        set port
    }]
    set ramp [list -input_transition_rise $::data_ramp -input_transition_fall $::data_ramp]
    set_driving_cell -lib_cell $::data_driver -pin X {*}$ramp $data_inputs
    set_driving_cell -lib_cell $::clock_driver -pin [expr {[string match *_inv_* $::clock_driver] ? "Y" : "X"}] [get_ports $clock_ports]
    set_load -pin_load $::output_load [all_outputs]
}

regexp {sg13g2_stdcell_(\w+)\.lib$} $cell_lib($corner) -> signoff_corner
set signoff_timing $signoff_results/timing/$mode/$signoff_corner/sta.tsv
if {![file exists $signoff_timing]} { error "no sign-off timing $signoff_timing" }

# The shift SDC holds scan_en and test_mode by case analysis. Their change
# before a shift is timed with the case lifted, against clk with a quarter
# of the shift period, as the functional ports are in that mode.
set held_ports  {scan_en test_mode}
set held_budget 10.0
set held_clock  clk

proc names {objects} { lmap object $objects { get_name $object } }

set records {}
proc record {args} { lappend ::records [join $args \t] }

# Worst setup and hold slack at each signal port, in ns
proc port_slacks {ports} {
    foreach port $ports {
        set direction [get_property [get_ports $port] direction]
        set ends [expr {$direction eq "input" ? [list -from [get_ports $port]] : [list -to [get_ports $port]]}]
        foreach side {max min} check {setup hold} {
            set path_end [lindex [find_timing_paths {*}$ends -path_delay $side] 0]
            if {$path_end eq "" || [$path_end is_unconstrained]} {
                record slack $port $check none
            } else {
                record slack $port $check [format %.4f [expr {[$path_end slack] * 1e9}]]
            }
        }
    }
}

proc signal_ports {} {
    set clocks {}
    foreach clock [all_clocks] { lappend clocks {*}[names [get_property $clock sources]] }
    lsort -dictionary [lmap port [names [concat [all_inputs] [all_outputs]]] {
        if {$port in $clocks} continue
        set port
    }]
}

# ------------------------------------------------------------------------------
# Block step
# ------------------------------------------------------------------------------

# The routed block as sign-off times it: this corner's libraries, the
# command's own extraction and the committed SDC of the mode
if {$step eq "block"} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs { read_lef $lef }
    foreach lib $libs($corner) { read_liberty $lib }
    read_db $build_root/final/final.odb
    set_thread_count $threads

    read_spef $signoff_results/parasitics/$signoff_corner.spef
    set ::clock_tree_built 1

    # Away from the nominal point the SDC's drivers and loads give way to the
    # point's, ahead of the port budgets, which count from the clock arrival
    # that those drivers give.
    set sdc [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]
    if {$point ne "nominal"} {
        set handle [open $sdc]
        set text [read $handle]
        close $handle
        set clock_ports [lmap {- port} [regexp -all -inline -line {^create_clock .*\[get_ports (\w+)\]$} $text] { set port }]
        set drivers [regsub -all -line {^set_driving_cell -lib_cell \S+ -pin X \[all_inputs\]$} $text \
            "point_drivers {$clock_ports}" text]
        set loads [regsub -all -line {^set_load \S+ \[all_outputs\]$} $text "" text]
        if {$drivers != 1 || $loads != 1 || [llength $clock_ports] != 2} {
            error "$sdc: found $drivers driver lines, $loads load lines and the clock ports {$clock_ports}"
        }
        set sdc $results/block_${mode}_${corner}_$point.sdc
        set handle [open $sdc w]
        puts -nonewline $handle $text
        close $handle
    }
    read_sdc $sdc

    set ports [signal_ports]
    if {$mode eq "shift"} {
        port_slacks [lmap port $ports { if {$port in $held_ports} continue; set port }]
    } else {
        port_slacks $ports
    }

    # Sign-off's report gives each endpoint's worst path. Every one of them
    # that starts or ends at a port is timed here too, and must agree.
    if {$point eq "nominal"} {
        set handle [open $signoff_timing]
        set compared 0
        set worst 0.0
        while {[gets $handle line] >= 0} {
            set fields [split $line \t]
            if {[lindex $fields 0] ne "slack"} continue
            lassign $fields - side - - slack to from
            if {[llength [get_ports -quiet $to]] && $to in $ports} {
                set ends [list -to [get_ports $to]]
                if {[llength [get_pins -quiet $from]]} { lappend ends -through [get_pins $from] }
            } elseif {[llength [get_ports -quiet $from]] && $from in $ports} {
                set ends [list -from [get_ports $from] -to [get_pins $to]]
            } else {
                continue
            }
            set path_end [lindex [find_timing_paths {*}$ends -path_delay $side] 0]
            if {$path_end eq ""} { error "no path $from to $to as in sign-off's report" }
            set worst [expr {max($worst, abs([$path_end slack] * 1e9 - $slack))}]
            incr compared
        }
        close $handle
        record signoff $compared [format %.4f $worst]
    }

    # Held ports with the case lifted
    if {$mode eq "shift"} {
        set reference [at_mean_arrival $held_clock]
        foreach port $held_ports {
            unset_case_analysis [get_ports $port]
            set_input_delay {*}$reference -max $held_budget [get_ports $port]
            set_input_delay {*}$reference -min 0.0 [get_ports $port]
        }
        port_slacks $held_ports
    }

    # Reference register of each clock's budgets and its clock arrival, taken
    # as the budgets take it, for the chip's budgets at this point
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        set pin $::clock_arrival::chosen($key)
        set clock [lindex [split $key ,] 0]
        set means [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $means $clock] || [dict size [dict get $means $clock]] != 1} { error "no single arrival of $clock at $key" }
        dict set references $clock [list [get_full_name $pin] [format %.6f [expr {[lindex [dict get $means $clock] 1] * 1e9}]]]
    }
    if {![info exists references] || [dict size $references] != 2} { error "the budgets name no reference register of both clocks" }
    dict for {clock reference} $references { record reference $clock {*}$reference }
}

# ------------------------------------------------------------------------------
# Chip step
# ------------------------------------------------------------------------------

# The block as a macro in a chip netlist, timed as the integration notes
# set the chip up: the delivered SDC's clocks, uncertainty, derates, case
# analysis and reset bounds, the point's drivers and loads, and each budget
# counted from the reference register's clock arrival, late for setup and
# early for hold. At the nominal point that arrival is the one sign-off
# reports, and at the others the block's own at the same point.
if {$step eq "chip"} {
    set models  [file normalize [expr {[info exists ::env(READ_MODELS)] ? $::env(READ_MODELS) : $views}]]
    set library [expr {$mode eq "func" ? "${design}_$corner" : "${design}_shift_$corner"}]
    foreach file [list $library.lib ${library}_min.lib ${design}_$mode.sdc] {
        set folder [expr {[string match *.sdc $file] ? $views : $models}]
        if {![file exists $folder/$file]} { error "no view $folder/$file" }
    }
    read_liberty $cell_lib($corner)
    read_liberty -max $models/$library.lib
    read_liberty -min $models/${library}_min.lib

    # Wrapper from the model's pins
    set pins {}
    foreach pin [get_lib_pins $library/$design/*] {
        if {[$pin is_bus] || [$pin is_pwr_gnd]} continue
        dict set pins [get_name $pin] [get_property $pin direction]
    }
    set wrapper $results/chip_${mode}_$corner$suffix.v
    write_wrapper $wrapper chip $pins
    read_verilog $wrapper
    link_design chip

    # Delivered constraints
    set handle [open $views/${design}_$mode.sdc]
    set sdc [read $handle]
    close $handle
    regsub -all {\\\n\s*} $sdc " " sdc
    foreach line [split $sdc \n] {
        if {[regexp {^(create_clock|set_clock_uncertainty|set_timing_derate|set_max_delay|set_false_path|set_case_analysis)\s} $line]} {
            eval $line
        }
    }
    if {![llength [all_clocks]]} { error "no clock in ${design}_$mode.sdc" }
    foreach side {early late} {
        set found [regexp -all -inline -line "^set_timing_derate .*-$side (\[0-9.\]+)" $sdc]
        if {![llength $found]} { error "no $side derate in ${design}_$mode.sdc" }
        set derate($side) [lindex $found 1]
    }
    set_propagated_clock [all_clocks]
    set clock_ports {}
    foreach clock [all_clocks] { lappend clock_ports {*}[names [get_property $clock sources]] }
    point_drivers [lsort -unique [lmap port $clock_ports { regsub {^u_block/} $port {} }]]

    # Reference arrival of each clock at this corner
    set arrivals [expr {$point eq "nominal" ? $signoff_timing : "$results/block_${mode}_${corner}_$point.tsv"}]
    if {![file exists $arrivals]} { error "no reference arrivals in $arrivals" }
    set handle [open $arrivals]
    while {[gets $handle line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "reference"} { set reference([lindex $fields 1]) [lindex $fields 3] }
    }
    close $handle

    # Budgets
    set pattern {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\] .*-(max|min) .*\[get_ports \{([^\}]+)\}\]$}
    set budgets {}
    foreach {- kind value clock side names} [regexp -all -inline -line $pattern $sdc] {
        foreach name $names { dict set budgets $name $side [list $kind $value $clock] }
    }
    if {$mode eq "shift"} {
        foreach port $held_ports {
            dict set budgets $port max [list input $held_budget $held_clock]
            dict set budgets $port min [list input 0.0 $held_clock]
        }
    }
    dict for {port sides} $budgets {
        dict for {side budget} $sides {
            lassign $budget kind value clock
            if {![info exists reference($clock)]} { error "sign-off gives no reference arrival of $clock" }
            set arrival [expr {$reference($clock) * ($side eq "max" ? $derate(late) : $derate(early))}]
            if {$kind eq "input"} {
                set_input_delay -clock $clock -$side [expr {$value + $arrival}] [get_ports $port]
            } else {
                set_output_delay -clock $clock -$side [expr {$value - $arrival}] [get_ports $port]
            }
        }
    }

    # The block's timer drops the reference arrival from an output's budget
    # on a path bounded by set_max_delay -ignore_clock_latency (the resets
    # to the outputs in the shift mode). The bound is set again for those
    # outputs with the arrival taken off, which gives the block's required
    # time.
    set bound_pattern {^set_max_delay -ignore_clock_latency -from (.*) ([0-9.]+)$}
    foreach {- sources value} [regexp -all -inline -line $bound_pattern $sdc] {
        set by_clock {}
        dict for {port sides} $budgets {
            if {![dict exists $sides max]} continue
            lassign [dict get $sides max] kind - clock
            if {$kind eq "output"} { dict lappend by_clock $clock $port }
        }
        dict for {clock ports} $by_clock {
            set_max_delay [expr {$value - $reference($clock) * $derate(late)}] -ignore_clock_latency \
                -from [subst $sources] -to [get_ports $ports]
        }
    }

    # The shift mode is timed with scan_en and test_mode held, as the block
    # is, and their own change with the case lifted.
    set ports [signal_ports]
    if {$mode eq "shift"} {
        port_slacks [lmap port $ports { if {$port in $held_ports} continue; set port }]
        foreach port $held_ports { unset_case_analysis [get_ports $port] }
        port_slacks $held_ports
    } else {
        port_slacks $ports
    }

    # Slew at each input pin of the macro, for the models' table indices
    foreach port [lsort -dictionary [dict keys $pins]] {
        if {[dict get $pins $port] ne "input"} continue
        set pin [get_pins u_block/$port]
        record pin_slew $port [format %.6f [get_property $pin slew_max_rise]] [format %.6f [get_property $pin slew_max_fall]]
    }
    record output_load [format %.6f $output_load]

    # Power of the macro at the chip with the clocks at their frequencies
    lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
    record power [format %.6f [expr {$total * 1e3}]] [format %.6f [expr {$leakage * 1e3}]]
}

set handle [open $results/${step}_${mode}_$corner$suffix.tsv w]
puts $handle [join $records \n]
close $handle
