# ==============================================================================
# scan_netlist.tcl    Traced chains and netlist for the shift simulation
# ==============================================================================

source flow/setup.tcl
source flow/scan.tcl

set odb      $::env(SCAN_ODB)
set output   $::env(SCAN_OUTPUT)
set stitched $::env(SCAN_REPORT)

foreach path [list $odb $stitched] {
    if {![file exists $path]} {
        puts "scan_netlist: error: $path not found"
        exit 2
    }
}

read_db $odb
set block [ord::get_db_block]
file mkdir $output

# ------------------------------------------------------------------------------
# Stitching report
# ------------------------------------------------------------------------------

set handle [open $stitched]
foreach line [split [read $handle] \n] {
    if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+) flops} $line -> chain domain count]} {
        set reported($chain) [list $domain $count]
    }
}
close $handle

# ------------------------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------------------------

# Hold repair and port buffering can put buffers and delay cells anywhere on a
# shift path, so each step searches through them to the next SCD pin. Ports
# other than scan_out are functional loads of the flop and are passed over.
# Each flop found comes with the number of cells before its SCD pin.
proc is_buffer {inst} {
    regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

proc shift_loads {net} {
    set flops {}
    set ports {}
    set pending [list [list $net 0]]
    set seen {}
    while {[llength $pending]} {
        lassign [lindex $pending 0] net cells
        set pending [lrange $pending 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out\[*} [$bterm getName]]} { lappend ports [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend flops [list $inst $cells]
            } elseif {[is_buffer $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [list [$out getNet] [expr {$cells + 1}]] }
                }
            }
        }
    }
    list $flops $ports
}

# The clock port of a flop and the number of cells between them
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set ports [lmap bterm [$net getBTerms] { $bterm getName }]
        if {[llength $ports]} { return [list [lindex $ports 0] $depth] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set next NULL
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set next [$iterm getNet] }
        }
        set net $next
    }
    return [list "" $depth]
}

set errors {}
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend errors "scan_in\[$chain\] drives nothing"
        continue
    }
    set net [$bterm getNet]
    set members {}
    set visited {}
    while 1 {
        lassign [shift_loads $net] flops ports
        if {[llength $flops] == 0} {
            if {$ports ne [list "scan_out\[$chain\]"]} {
                lappend errors "chain $chain ends after [llength $members] flops at {$ports}"
            }
            break
        }
        if {[llength $flops] > 1 || [llength $ports]} {
            lappend errors "chain $chain forks after [llength $members] flops"
            break
        }
        lassign [lindex $flops 0] inst cells
        if {[dict exists $visited $inst] || [llength $members] > $scan_max_length} {
            lappend errors "chain $chain loops back to [$inst getName]"
            break
        }
        dict set visited $inst 1
        lappend members $inst
        set net [[$inst findITerm Q] getNet]
    }
    dict set chains $chain $members
}

# ------------------------------------------------------------------------------
# Comparison with the report
# ------------------------------------------------------------------------------

set handle [open $output/chains.rpt w]
puts $handle [format "%-6s %-6s %8s %8s  %s" chain clock traced reported "first and last flop"]
set lengths {}
dict for {chain members} $chains {
    set clocks [lsort -unique [lmap inst $members { lindex [clock_source $inst] 0 }]]
    lassign [expr {[info exists reported($chain)] ? $reported($chain) : {- -}}] domain count
    puts $handle [format "%-6d %-6s %8d %8s  %s %s" $chain [join $clocks ,] [llength $members] $count \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
    if {$count ne [llength $members]} {
        lappend errors "chain $chain has [llength $members] flops, the report gives $count"
    }
    if {$clocks ne [list $domain]} {
        lappend errors "chain $chain is clocked from {$clocks}, the report gives $domain"
    }
    lappend lengths "+length$chain=[llength $members]"
}
close $handle

set handle [open $output/lengths.txt w]
puts $handle [join $lengths \n]
close $handle

if {[llength $errors]} {
    foreach error $errors { puts "scan_netlist: FAIL $error" }
    exit 1
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# Flops are renamed by chain and position, so that a mismatch names its flop.
# The old names are kept in the map.
set handle [open $output/names.map w]
dict for {chain members} $chains {
    set position 0
    foreach inst $members {
        set name scan_chain${chain}_$position
        puts $handle "$name [$inst getName]"
        $inst rename $name
        incr position
    }
}
close $handle

write_verilog $output/scan.v

puts "scan_netlist: [dict size $chains] chains traced as reported, netlist $output/scan.v"
