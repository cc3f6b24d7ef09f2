# ==============================================================================
# scan.tcl    Scan chain stitching by placement
# ==============================================================================

set scan_chains {clk 7 aclk 1}
set scan_max_length 1000
set scan_band 20.0

# ------------------------------------------------------------------------------
# Netlist queries
# ------------------------------------------------------------------------------

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc pin_net {inst pin} {
    [$inst findITerm $pin] getNet
}

proc net_ports {net} {
    lmap bterm [$net getBTerms] { $bterm getName }
}

# Follows a clock net back through gates and buffers to its port.
proc clock_source {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set ports [net_ports $net]
        if {[llength $ports]} { return [lindex $ports 0] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; break }
        }
        if {$driver eq "NULL"} { return "" }
        set next NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} { set next [$iterm getNet] }
        }
        if {$next eq "NULL"} {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} { set next [$iterm getNet]; break }
            }
        }
        set net $next
    }
    return ""
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} { lappend flops $inst }
    }
    return $flops
}

# ------------------------------------------------------------------------------
# Ordering
# ------------------------------------------------------------------------------

# A chain climbs through the left half of its flops in bands and comes down
# through the right half, so that it starts and ends near the bottom edge.
proc order_units {units} {
    set points [lmap unit $units {
        lassign [[lindex $unit 0] getLocation] x y
        list [expr {$x / 1000.0}] [expr {$y / 1000.0}] $unit
    }]
    set points [lsort -real -index 0 $points]
    set half [expr {[llength $points] / 2}]
    set ordered {}
    foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] direction {up down} {
        set keyed [lmap point $part {
            lassign $point x y unit
            set band [expr {int($y / $::scan_band)}]
            list [expr {$direction eq "up" ? $band : -$band}] [expr {$band % 2 ? -$x : $x}] $unit
        }]
        foreach point [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lappend ordered [lindex $point 2] }
    }
    return $ordered
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc stitch_scan_chains {report} {
    set block [ord::get_db_block]
    set scan_enable [port_net scan_en]

    # A synchronizer's first stage travels with its second stage, so its
    # output feeds that stage alone and never ends a chain.
    set flops [scan_flops]
    set follower {}
    set first_stages {}
    foreach inst $flops {
        set ports [net_ports [pin_net $inst D]]
        if {"rst_n" in $ports || "aresetn" in $ports} { lappend first_stages $inst }
    }
    foreach inst $flops {
        foreach first $first_stages {
            if {[pin_net $inst D] eq [pin_net $first Q]} { dict set follower $first $inst }
        }
    }

    set units {}
    set seconds [dict values $follower]
    foreach inst $flops {
        if {$inst in $seconds} continue
        set domain [clock_source [pin_net $inst CLK]]
        set unit [expr {[dict exists $follower $inst] ? [list $inst [dict get $follower $inst]] : [list $inst]}]
        dict lappend units $domain $unit
    }

    set handle [open $report w]
    set chain 0
    foreach {domain count} $::scan_chains {
        if {![dict exists $units $domain]} { error "no scan flops on $domain" }
        set ordered [order_units [dict get $units $domain]]
        set total [llength [concat {*}$ordered]]
        if {$total > $count * $::scan_max_length} { error "$total flops on $domain exceed $count chains of $::scan_max_length" }
        set share [expr {double([llength $ordered]) / $count}]

        for {set index 0} {$index < $count} {incr index; incr chain} {
            set first [expr {round($index * $share)}]
            set last  [expr {round(($index + 1) * $share) - 1}]
            set members [concat {*}[lrange $ordered $first $last]]

            set previous [port_net "scan_in\[$chain\]"]
            foreach inst $members {
                [$inst findITerm SCD] connect $previous
                [$inst findITerm SCE] connect $scan_enable
                set previous [pin_net $inst Q]
            }

            # The output port gets a buffer of its own, and loses the tie
            # cell that held it low before stitching.
            set output [port_net "scan_out\[$chain\]"]
            foreach iterm [$output getITerms] {
                set tie [$iterm getInst]
                $iterm disconnect
                set loads 0
                foreach term [$tie getITerms] {
                    if {[$term getNet] ne "NULL" && [[$term getMTerm] getSigType] ni {POWER GROUND}} { incr loads }
                }
                if {$loads == 0} { odb::dbInst_destroy $tie }
            }
            set master [[ord::get_db] findMaster sg13g2_buf_2]
            set buffer [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
            [$buffer findITerm A] connect $previous
            [$buffer findITerm X] connect $output
            $buffer setLocation {*}[[lindex $members end] getLocation]
            $buffer setPlacementStatus PLACED

            puts $handle [format "chain %d  %-5s %5d flops  first %s  last %s" $chain $domain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
        }
    }
    close $handle
}
