# ==============================================================================
# power_model.tcl    Block power at one corner for the timing models
# ==============================================================================

source flow/setup.tcl

set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
if {$corner ni {slow fast typ}} { error "VIEW_CORNER must be slow, fast or typ, not '$corner'" }
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
if {$mode ni {func shift}} { error "VIEW_MODE must be func or shift, not '$mode'" }
set output  [file normalize [expr {[info exists ::env(VIEW_OUTPUT)] ? $::env(VIEW_OUTPUT) : "$build_root/views"}]]
set results [file normalize [expr {[info exists ::env(SIGNOFF_RESULTS)] ? $::env(SIGNOFF_RESULTS) : "build/signoff/$design"}]]
file mkdir $output

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# Typical corner
set cell_lib(typ)     [kit_file typ_1p20V_25C sg13g2_stdcell]
set macro_suffix(typ) typ_1p20V_25C
set libs(typ)         [list $cell_lib(typ)]
foreach name $macro_names { lappend libs(typ) [kit_file $macro_suffix(typ) $name] }

# Sign-off names its parasitics after the corner of the cell library.
regexp {sg13g2_stdcell_(\S+)\.lib$} [file tail $cell_lib($corner)] -> library_corner

# Input files
set database      $build_root/final/final.odb
set parasitics    $results/parasitics/$library_corner.spef
set port_sdc      $results/power/ports.sdc
if {$mode eq "func"} {
    set activity_file $results/activity/activity.tcl
    set mode_sdc      $func_sdc
    set figures_name  ${design}_power_$corner.txt
} else {
    set activity_file [file normalize [expr {[info exists ::env(VIEW_ACTIVITY)] ? $::env(VIEW_ACTIVITY) : "$build_root/views/scan_shift/activity.vcd"}]]
    set mode_sdc      $shift_sdc
    set figures_name  ${design}_power_shift_$corner.txt
}

# Sign-off measures its own power figure at the typical corner, on the
# workload only.
set inputs [concat $libs($corner) [list $database $parasitics $activity_file $port_sdc $mode_sdc]]
set signoff_table $results/power/instances.tsv
set compare_signoff [expr {$corner eq "typ" && $mode eq "func"}]
if {$compare_signoff} { lappend inputs $signoff_table }

set missing {}
foreach path $inputs {
    if {![file isfile $path]} { lappend missing $path }
}
if {[llength $missing]} { error "missing inputs: [join $missing {, }]" }

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The SRAM read arcs are made combinational in a copy of each view, as at
# sign-off. OpenSTA otherwise takes no activity behind a clocked output, and
# the read data and everything it drives would count as idle.
set power_libs [list $cell_lib($corner)]
foreach path [lrange $libs($corner) 1 end] {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set arcs [regsub -all {timing_type\s*:\s*"?(rising|falling)_edge"?} $text "timing_type : combinational" text]
    if {!$arcs} { error "no clocked arc to patch in $path" }
    set copy $output/[file rootname [file tail $path]]_power.lib
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    lappend power_libs $copy
}

foreach lib $power_libs { read_liberty $lib }
read_db $database

# ------------------------------------------------------------------------------
# Parasitics and activity
# ------------------------------------------------------------------------------

# A flat layout keeps slashes in its names, so sign-off may write the SPEF
# with another divider. The reader has to use the file's own divider.
set handle [open $parasitics]
set divider /
while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match {\*D_NET*} $line]} break
}
close $handle
sta::set_path_divider $divider
read_spef $parasitics
sta::set_path_divider /

# Only the ports' drivers and loads are constrained while power is measured.
# With clocks defined, OpenSTA would run every clock pin at the constraint's
# rate and override the activity of gated and stopped clocks.
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $port_sdc

if {$mode eq "func"} {
    namespace eval ::so {}
    source $activity_file
    if {![array exists ::so::activity] || ![array size ::so::activity]} { error "$activity_file sets no activity" }
    set sources {user}
} else {
    # read_vcd will not run without a clock, although its period plays no
    # part in the rates read. The clock is removed before power is measured.
    create_clock -name dump -period 40.0 [get_ports clk]
    read_vcd -scope scan_shift_tb/dut $activity_file
    delete_clock [get_clocks dump]
    set sources {vcd}
}

# Annotated pins
set pins      0
set annotated 0
foreach pin [get_pins -hierarchical *] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [[$pin instance] liberty_cell] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] in $sources} { incr annotated }
}
set annotated_pct [expr {100.0 * $annotated / max($pins, 1)}]
puts [format "activity: %d of %d pins annotated (%.2f%%)" $annotated $pins $annotated_pct]
if {$annotated_pct < 95.0} { error "$activity_file annotates only [format %.2f $annotated_pct]% of the pins" }

# ------------------------------------------------------------------------------
# Power per instance
# ------------------------------------------------------------------------------

set scene [sta::cmd_scene]
set total(internal)  0.0
set total(switching) 0.0
set total(leakage)   0.0
set sram_leakage     0.0
set unmodelled       {}
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    if {[$inst liberty_cell] eq "NULL"} {
        if {[llength [get_pins -quiet -of_objects $inst -filter "direction == output"]]} { lappend unmodelled $name }
        continue
    }
    lassign [sta::instance_power $inst $scene] internal switching leakage
    set total(internal)  [expr {$total(internal) + $internal}]
    set total(switching) [expr {$total(switching) + $switching}]
    set total(leakage)   [expr {$total(leakage) + $leakage}]
    set dynamic($name) [expr {$internal + $switching}]
    if {[get_property $inst ref_name] in $macro_names} { set sram_leakage [expr {$sram_leakage + $leakage}] }
}
if {[llength $unmodelled]} { error "no Liberty at $library_corner for [llength $unmodelled] instances, first: [lrange $unmodelled 0 4]" }
set total(all) [expr {$total(internal) + $total(switching) + $total(leakage)}]

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------

# Read only now, because the clocks would change the activity measured above.
set ::clock_tree_built 1
read_sdc $mode_sdc

# Clock frequencies
foreach clock {clk aclk} {
    set period [get_property [get_clocks $clock] period]
    set frequency($clock) [expr {1e9 / $period}]
}

# Registers, clock gates, SRAMs and tree cells go with the clock at their clock
# pin or output, every other cell with the clocks launching data through it.
set clocked  {}
set launched {}
foreach pin [get_pins -hierarchical *] {
    set name [get_full_name [$pin instance]]
    if {![info exists dynamic($name)]} continue
    set driver [expr {[get_property $pin direction] eq "output"}]
    if {$driver || [get_property $pin is_clock]} {
        foreach clock [get_property $pin clocks] { dict set clocked $name [get_name $clock] 1 }
    }
    if {$driver} {
        foreach clock [get_property $pin clock_domains] { dict set launched $name [get_name $clock] 1 }
    }
}

# A cell that both clocks launch through, and one that no clock reaches (tie
# cells, the constant scan enable and test mode trees, reset inputs), is
# counted with clk. Both amounts are written out to show their size.
set domain(clk)  0.0
set domain(aclk) 0.0
set mixed        0.0
set unclocked    0.0
foreach name [array names dynamic] {
    if {[dict exists $clocked $name]} {
        set clocks [dict keys [dict get $clocked $name]]
    } elseif {[dict exists $launched $name]} {
        set clocks [dict keys [dict get $launched $name]]
    } else {
        set clocks {}
    }
    if {[llength $clocks] == 1} {
        set domain($clocks) [expr {$domain($clocks) + $dynamic($name)}]
        continue
    }
    set domain(clk) [expr {$domain(clk) + $dynamic($name)}]
    if {[llength $clocks]} {
        set mixed [expr {$mixed + $dynamic($name)}]
    } else {
        set unclocked [expr {$unclocked + $dynamic($name)}]
    }
}
puts [format "dynamic power of cells launched by both clocks: %.6g W" $mixed]
puts [format "dynamic power of cells reached by no clock:     %.6g W" $unclocked]

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Split
foreach clock {clk aclk} {
    if {!($domain($clock) > 0.0)} { error "no dynamic power was found in the $clock domain" }
}

set split [expr {$domain(clk) + $domain(aclk) + $total(leakage)}]
if {abs($split - $total(all)) > 1e-9} {
    error [format "clk %.9g W + aclk %.9g W + leakage %.9g W is not the total %.9g W" $domain(clk) $domain(aclk) $total(leakage) $total(all)]
}

# Sign-off's own total
if {$compare_signoff} {
    set handle [open $signoff_table]
    gets $handle
    set signoff_total 0.0
    set rows 0
    while {[gets $handle line] >= 0} {
        set signoff_total [expr {$signoff_total + [lindex [split $line \t] 5]}]
        incr rows
    }
    close $handle
    set difference [expr {$total(all) - $signoff_total}]
    puts [format "sign-off total %.6f mW over %d instances, this total %.6f mW, difference %.3e mW" \
        [expr {$signoff_total * 1e3}] $rows [expr {$total(all) * 1e3}] [expr {$difference * 1e3}]]
    if {!($signoff_total > 0.0) || abs($difference) > 1e-6 * $signoff_total} {
        error "the total differs from sign-off's own figure by [format %.3e $difference] W"
    }
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

set figures [open $output/$figures_name w]
if {$mode eq "func"} {
    puts $figures "# $design at $library_corner on sign-off's workload activity, in W"
} else {
    puts $figures "# $design at $library_corner on the scan shift activity of the routed netlist, in W"
}
puts $figures "# Estimates: sram_leakage (one cell_leakage_power per SRAM view, for every state),"
puts $figures "# mixed_dynamic and unclocked_dynamic (counted with clk)"
foreach {key value} [list \
        total             $total(all) \
        internal          $total(internal) \
        switching         $total(switching) \
        leakage           $total(leakage) \
        clk_dynamic       $domain(clk) \
        aclk_dynamic      $domain(aclk) \
        sram_leakage      $sram_leakage \
        mixed_dynamic     $mixed \
        unclocked_dynamic $unclocked] {
    puts $figures [format "%-18s %.9e" $key $value]
}
foreach clock {clk aclk} {
    puts $figures [format "%-18s %.6f" ${clock}_frequency_hz $frequency($clock)]
}
close $figures
