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

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set min_signal_layer Metal2
set max_signal_layer Metal5
set supply_layers    {Metal1 Metal4 Metal5 TopMetal1}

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

proc set_design_rc {} {
    source $::platform_dir/setRC.tcl
    set_routing_layers -signal $::min_signal_layer-$::max_signal_layer -clock $::min_signal_layer-$::max_signal_layer
    set_global_routing_layer_adjustment $::min_signal_layer-$::max_signal_layer 0.3
}

proc open_stage {stage} {
    read_kit
    read_db $::build_root/$stage/$stage.odb
    set_thread_count $::threads
    set_design_rc
}

proc save_stage {stage} {
    file mkdir $::build_root/$stage
    write_db $::build_root/$stage/$stage.odb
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
