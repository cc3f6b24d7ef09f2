# ==============================================================================
# power_split.tcl    Workload power by group, clock domain and module
# ==============================================================================

source flow/setup.tcl

set odb      $::env(SPLIT_ODB)
set activity $::env(SPLIT_ACTIVITY)
set ports    $::env(SPLIT_PORTS)
set spef     [expr {[info exists ::env(SPLIT_SPEF)] ? $::env(SPLIT_SPEF) : ""}]
set output   [file normalize $::env(SPLIT_OUTPUT)]
set clocks   [expr {[info exists ::env(SPLIT_CLOCKS)] ? $::env(SPLIT_CLOCKS) : "domain"}]
if {$clocks ni {annotated domain}} { error "SPLIT_CLOCKS must be annotated or domain, not '$clocks'" }

foreach path [concat $odb $activity $ports $spef] {
    if {![file isfile $path]} { error "power_split: $path not found" }
}
file mkdir $output

# ------------------------------------------------------------------------------
# Typical corner
# ------------------------------------------------------------------------------

# The SRAM read arcs are made combinational, as at sign-off, so that the
# read data carries the annotated activity into its loads.
set typical_lib [kit_file typ_1p20V_25C sg13g2_stdcell]
read_liberty $typical_lib
foreach name $macro_names {
    set handle [open [kit_file typ_1p20V_25C $name]]
    set text [read $handle]
    close $handle
    if {![regsub -all {timing_type\s*:\s*"?(rising|falling)_edge"?} $text "timing_type : combinational" text]} {
        error "no clocked arc to patch in $name"
    }
    set copy $output/${name}_power.lib
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    read_liberty $copy
}
read_db $odb
set block [ord::get_db_block]

if {$spef ne ""} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
} else {
    dict set ::corner_scale typ 1.0
    set_design_rc typ
    estimate_parasitics -placement
}

# No clock is defined, so every pin keeps the activity that it is given.
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports
namespace eval ::so {}
source $activity

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------

# Every clock net is traced from its root port or clock gate. A domain takes
# the root's toggle rate, scaled at a gate by the duty of its enable pin.
set period(clk)  8.138
set period(aclk) 16.276

proc clock_root {net} {
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set ports [$net getBTerms]
            if {[llength $ports] != 1} { error "clock net [$net getName] has no driver" }
            return [[lindex $ports 0] getName]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $::clock_gate} { return [$inst getName] }
        if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} { error "clock net [$net getName] is driven by $master" }
        set net [[$inst findITerm A] getNet]
    }
}

set tree_cells {}
set domain_of {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set root [clock_root $net]
    dict set domain_of [$net getName] $root
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} { dict set tree_cells [[$driver getInst] getName] $root }
}

# Root of each domain: its port, or the gate and the domain above it
set rate {}
foreach port {clk aclk} { dict set rate $port [expr {2.0e9 / $period($port)}] }
proc domain_rate {root} {
    if {[dict exists $::rate $root]} { return [dict get $::rate $root] }
    set gate [$::block findInst $root]
    set upstream [dict get $::domain_of [[[$gate findITerm CLK] getNet] getName]]
    set duty [lindex [get_property [sta::find_pin $root/GATE] activity] 1]
    dict set ::rate $root [expr {[domain_rate $upstream] * $duty}]
    return [dict get $::rate $root]
}

if {$clocks eq "domain"} {
    dict for {name root} $domain_of {
        set value [domain_rate $root]
        foreach iterm [[$block findNet $name] getITerms] {
            set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {$pin ne "NULL"} { sta::set_power_pin_activity $pin $value 0.5 }
        }
    }
}

# ------------------------------------------------------------------------------
# Modules
# ------------------------------------------------------------------------------

# Named registers, gates and macros carry their module in their name. Other
# cells take the module of the nearest such cell that they feed.
proc module_of {name} {
    if {[regexp {^(g_lane\\?\[\d+\\?\]\.u_\w+|u_sram_\w+|u_\w+)\.} $name -> found]} { return [string map {\\ {}} $found] }
    return top
}

set owner {}
set queue {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^_\d+_$} $name]} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master getName] eq $clock_gate} {
        dict set owner $name [module_of $name]
        lappend queue $inst
    }
}
while {[llength $queue]} {
    set next {}
    foreach inst $queue {
        set module [dict get $owner [$inst getName]]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL"} continue
            set source [$driver getInst]
            if {[dict exists $owner [$source getName]] || [dict exists $tree_cells [$source getName]]} continue
            dict set owner [$source getName] $module
            lappend next $source
        }
    }
    set queue $next
}

# ------------------------------------------------------------------------------
# Power per instance
# ------------------------------------------------------------------------------

proc add {array key value} {
    upvar $array table
    if {![info exists table($key)]} { set table($key) 0.0 }
    set table($key) [expr {$table($key) + $value}]
}

set scene [sta::cmd_scene]
set cell_table [open $output/instances.tsv w]
puts $cell_table "instance\tcell\tdomain\tmodule\tinternal_w\tswitching_w\tleakage_w"
foreach sta_inst [sta::network_leaf_instances] {
    if {[$sta_inst liberty_cell] eq "NULL"} continue
    set inst [sta::sta_to_db_inst $sta_inst]
    set name [$inst getName]
    lassign [sta::instance_power $sta_inst $scene] internal switching leakage
    set master [$inst getMaster]
    set domain -
    set module [expr {[dict exists $owner $name] ? [dict get $owner $name] : "(no register)"}]
    if {[dict exists $tree_cells $name]} {
        set domain [dict get $tree_cells $name]
        add group "tree buffers and gates" $internal
        add group "clock nets" $switching
        set module "(clock tree)"
        add domain_power $domain [expr {$internal + $switching}]
        add domain_tree $domain 1
    } elseif {[$master isBlock]} {
        add group "SRAMs" [expr {$internal + $switching}]
    } elseif {[$master isSequential]} {
        set domain [dict get $domain_of [[[$inst findITerm CLK] getNet] getName]]
        add group "register internal" $internal
        add group "logic" $switching
        add domain_power $domain $internal
        add domain_flops $domain 1
    } else {
        add group "logic" [expr {$internal + $switching}]
    }
    add group "leakage" $leakage
    add module_power $module [expr {$internal + $switching + $leakage}]
    add module_cells $module 1
    add total all [expr {$internal + $switching + $leakage}]
    puts $cell_table [join [list $name [$master getName] $domain $module $internal $switching $leakage] \t]
}
close $cell_table

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set handle [open $output/power_split.rpt w]
set parasitics [expr {$spef eq "" ? "placement estimate" : [file tail $spef]}]
puts $handle "# [file tail $odb], typical corner, parasitics from $parasitics, clock activity $clocks"
puts $handle [format "%-28s %10.3f mW" "total" [expr {$total(all) * 1e3}]]
puts $handle ""
puts $handle [format "%-28s %10s %7s" "group" "mW" "share"]
foreach key {"tree buffers and gates" "clock nets" "register internal" "logic" "SRAMs" "leakage"} {
    set value [expr {[info exists group($key)] ? $group($key) : 0.0}]
    puts $handle [format "%-28s %10.3f %6.1f%%" $key [expr {$value * 1e3}] [expr {100.0 * $value / $total(all)}]]
}
puts $handle ""
puts $handle [format "%-28s %7s %6s %8s %10s" "clock domain" "flops" "tree" "open" "mW"]
foreach domain [lsort [array names domain_power]] {
    set flops [expr {[info exists domain_flops($domain)] ? $domain_flops($domain) : 0}]
    set tree  [expr {[info exists domain_tree($domain)] ? $domain_tree($domain) : 0}]
    set root_rate [expr {[dict exists $rate $domain] ? [dict get $rate $domain] : [domain_rate $domain]}]
    set base [expr {$domain eq "aclk" ? [dict get $rate aclk] : [dict get $rate clk]}]
    puts $handle [format "%-28s %7.0f %6.0f %8.3f %10.3f" [string map {\\ {}} $domain] $flops $tree [expr {$root_rate / $base}] [expr {$domain_power($domain) * 1e3}]]
}
puts $handle ""
puts $handle [format "%-28s %7s %10s" "module" "cells" "mW"]
foreach module [lsort [array names module_power]] {
    puts $handle [format "%-28s %7.0f %10.3f" $module $module_cells($module) [expr {$module_power($module) * 1e3}]]
}
close $handle
puts [exec cat $output/power_split.rpt]
