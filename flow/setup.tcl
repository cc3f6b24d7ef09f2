# ==============================================================================
# setup.tcl    Kit paths and shared settings of the flow
# ==============================================================================

set design     batumira_jd
set build_root [file normalize [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build/$design"}]]
set threads    [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef

set cell_lib(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# The kit's own SRAM folder comes first. The platform's copy of the 512x64
# Liberty gives A_DOUT a max_capacitance of 6.4e-14 pF (64 fF written in
# farads), which stops repair_design, and it has no 512x32 at all.
set macro_names {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set macro_suffix(slow) slow_1p08V_125C
set macro_suffix(fast) fast_1p32V_m55C

proc kit_file {kind name} {
    foreach dir [list $::sram_dir $::platform_dir] {
        set path [expr {$kind eq "lef" ? "$dir/lef/$name.lef" : "$dir/lib/${name}_$kind.lib"}]
        if {[file exists $path]} { return $path }
    }
    error "no $kind view of $name in the kit"
}

set macro_lefs {}
foreach name $macro_names { lappend macro_lefs [kit_file lef $name] }

foreach corner {slow fast} {
    set libs($corner) [list $cell_lib($corner)]
    foreach name $macro_names { lappend libs($corner) [kit_file $macro_suffix($corner) $name] }
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

set site         CoreSite
set tie_high     {sg13g2_tiehi L_HI}
set tie_low      {sg13g2_tielo L_LO}
set driver_cell  sg13g2_buf_4
set clock_gate   sg13g2_slgcp_1
set dont_use     {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2}
set diode_cell   sg13g2_antennanp
set fill_cells   {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set min_signal_layer Metal2
set max_signal_layer Metal5
set supply_layers    {Metal1 Metal4 Metal5 TopMetal1}

# Edge of each port, as in the specification's port table
proc expected_edge {name} {
    switch -glob -- $name {
        fe_*      { return left }
        dec_apr_* { return notch_vertical }
        dec_ext_* { return notch_horizontal }
        default   { return bottom }
    }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set func_sdc  [file normalize constraints/func.sdc]
set shift_sdc [file normalize constraints/shift.sdc]

# ------------------------------------------------------------------------------
# OpenROAD session helpers
# ------------------------------------------------------------------------------

proc read_kit {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::macro_lefs { read_lef $lef }

    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib $::libs($corner) { read_liberty -corner $corner $lib }
    }
}

# Tracks of 0.48 um in x and 0.42 um in y on Metal1 to Metal5 sit on the
# cells' pin grid, which the platform's own track file misses.
proc make_design_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
}

# Wire resistance (ohm per um) and capacitance (fF per um, nominal) of each
# signal layer, measured by scripts/layer_rc.tcl on the extracted layout of
# run 07 with the kit's OpenRCX rules. The platform's estimate has 1.4 to 5.8
# times this resistance and 2 ohm a via, so the tree step timed the clock
# ports and long clock nets up to 0.3 ns slow. The capacitance is scaled for
# each corner as at sign-off.
set layer_ohms   {Metal2 0.432 Metal3 0.440 Metal4 0.437 Metal5 0.440}
set layer_femto  {Metal2 0.136 Metal3 0.169 Metal4 0.149 Metal5 0.172}
set signal_femto 0.158
set clock_femto  0.152
set wire_ohms    0.438
set via_ohms     {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set corner_scale {slow 1.12 fast 0.88}

# In a session with one corner loaded, name that corner.
proc set_design_rc {{corner ""}} {
    set corners [expr {$corner eq "" ? {slow fast} : [list $corner]}]
    foreach name $corners {
        set scale [dict get $::corner_scale $name]
        set option [expr {$corner eq "" ? [list -corner $name] : {}}]
        dict for {layer ohms} $::layer_ohms {
            set_layer_rc -layer $layer -resistance [expr {$ohms * 1e-3}] \
                -capacitance [expr {[dict get $::layer_femto $layer] * $scale * 1e-3}] {*}$option
        }
        foreach via {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
            set_layer_rc -via $via -resistance [expr {[dict get $::via_ohms $via] * 1e-3}] {*}$option
        }
        set_wire_rc -signal -resistance [expr {$::wire_ohms * 1e-3}] -capacitance [expr {$::signal_femto * $scale * 1e-3}] {*}$option
        set_wire_rc -clock  -resistance [expr {$::wire_ohms * 1e-3}] -capacitance [expr {$::clock_femto * $scale * 1e-3}] {*}$option
    }
    set_routing_layers -signal $::min_signal_layer-$::max_signal_layer -clock $::min_signal_layer-$::max_signal_layer
    set_global_routing_layer_adjustment $::min_signal_layer-$::max_signal_layer 0.3
}

proc open_stage {stage {database ""}} {
    read_kit
    read_db [expr {$database eq "" ? "$::build_root/$stage/$stage.odb" : $database}]
    set_thread_count $::threads
    set_design_rc
}

proc save_stage {stage} {
    file mkdir $::build_root/$stage
    write_db $::build_root/$stage/$stage.odb
}

# Placement blockages (the macro halos and the notch) as boxes in database
# units. Boxes that overlap, as the halos of the back-to-back MF banks do,
# are merged into one.
proc placement_keepouts {} {
    set keepouts {}
    foreach blockage [[ord::get_db_block] getBlockages] {
        set box [$blockage getBBox]
        set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set separate {}
        foreach other $keepouts {
            lassign $keepout x0 y0 x1 y1
            lassign $other u0 v0 u1 v1
            if {$u0 < $x1 && $u1 > $x0 && $v0 < $y1 && $v1 > $y0} {
                set keepout [list [expr {min($x0, $u0)}] [expr {min($y0, $v0)}] [expr {max($x1, $u1)}] [expr {max($y1, $v1)}]]
            } else {
                lappend separate $other
            }
        }
        set keepouts [concat $separate [list $keepout]]
    }
    return $keepouts
}

proc overlaps_keepout {keepouts x y width height} {
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$x + $width > $x0 && $x < $x1 && $y + $height > $y0 && $y < $y1} { return $keepout }
    }
    return {}
}

# Mean place of the pins that share a net with the cell, nets of more than
# 16 pins left out.
proc neighbour_centre {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        set pins [$net getITerms]
        if {[llength $pins] > 16} continue
        foreach other $pins {
            if {[$other getInst] eq $inst} continue
            lassign [$other getAvgXY] found other_x other_y
            if {!$found} continue
            incr x $other_x
            incr y $other_y
            incr count
        }
    }
    if {!$count} { return {} }
    list [expr {$x / $count}] [expr {$y / $count}]
}

# Ahead of legalization, every cell outside the core is brought inside it,
# and every cell in a blockage is moved out on the side nearest its
# neighbours' pins, where no other blockage lies.
proc move_out_of_blockages {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set keepouts [placement_keepouts]
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
        lassign [$inst getLocation] x y
        set width  [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set inside_x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
        set inside_y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
        set keepout [overlaps_keepout $keepouts $inside_x $inside_y $width $height]
        if {![llength $keepout]} {
            if {$inside_x != $x || $inside_y != $y} {
                $inst setLocation $inside_x $inside_y
                incr moved
            }
            continue
        }
        lassign $keepout x0 y0 x1 y1
        set target [neighbour_centre $inst]
        if {![llength $target]} { set target [list $inside_x $inside_y] }
        lassign $target target_x target_y
        set clamped_x [expr {min(max($target_x, $x0), $x1 - $width)}]
        set clamped_y [expr {min(max($target_y, $y0), $y1 - $height)}]
        set best {}
        foreach exit [list [list [expr {$x0 - $width}] $clamped_y] [list $x1 $clamped_y] \
                           [list $clamped_x [expr {$y0 - $height}]] [list $clamped_x $y1]] {
            lassign $exit exit_x exit_y
            if {$exit_x < [$core xMin] || $exit_x + $width > [$core xMax]} continue
            if {$exit_y < [$core yMin] || $exit_y + $height > [$core yMax]} continue
            if {[llength [overlaps_keepout $keepouts $exit_x $exit_y $width $height]]} continue
            set cost [expr {abs($exit_x - $target_x) + abs($exit_y - $target_y)}]
            if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $exit_x $exit_y] }
        }
        if {![llength $best]} continue
        $inst setLocation [lindex $best 1] [lindex $best 2]
        incr moved
    }
    puts "cells moved out of blockages: $moved"
}

# Worst and total slack of setup at the slow corner and hold at both.
proc report_corner_slack {handle label} {
    foreach {corner side} {slow max slow min fast min} {
        set scene [sta::find_scene $corner]
        set worst [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
        set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        puts $handle [format "%-16s %-12s %8.3f ns  TNS %10.3f ns" $label "$check $corner" $worst $total]
    }
}

# Diodes added after detailed routing need room, so the fill is taken out
# around them and put back, and the router then joins them. Returns the
# violations that remain.
proc repair_routed_antennas {output} {
    if {[check_antennas -report_file $output/antenna.rpt]} {
        remove_fillers
        repair_antennas $::diode_cell -iterations 3
        check_placement -verbose
        filler_placement $::fill_cells
        connect_supplies
        detailed_route -output_drc $output/route_drc.rpt -verbose 1
    }
    check_antennas -report_file $output/antenna.rpt
}

# Supply pins of every cell and macro, standard cells first.
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}

# Fails on any supply pin left without a net.
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} { lappend open [$inst getName]/[[$iterm getMTerm] getName] }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins unconnected, first: [lrange $open 0 4]"
    }
}
