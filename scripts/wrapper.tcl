# ==============================================================================
# wrapper.tcl    Netlist holding the block as one macro
# ==============================================================================

# pins: {name direction ...}, bus bits as name[bit]
proc write_wrapper {path module pins} {
    set directions {}
    set bits {}
    foreach name [lsort -dictionary [dict keys $pins]] {
        set base $name
        regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
        dict set directions $base [dict get $pins $name]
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
    set handle [open $path w]
    puts $handle "module $module ([join [dict keys $directions] {, }]);"
    puts $handle [join $declarations \n]
    puts $handle "  $::design u_block (\n[join $connections ",\n"]\n  );"
    puts $handle "endmodule"
    close $handle
}
