# ==============================================================================
# route.tcl    Global and detailed routing with repair and fill
# ==============================================================================

source flow/setup.tcl

open_stage cts
set ::clock_tree_built 1
read_sdc $func_sdc
set_dont_use $dont_use

set output $build_root/route
file mkdir $output


proc incremental_legalize {report} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $report
}

# ------------------------------------------------------------------------------
# Diodes at the SRAM edges
# ------------------------------------------------------------------------------

# check_antennas sees an SRAM only through its abstract, so a net across the
# macro edge can break the antenna rule in the GDS while the check passes.
# Every SRAM input gets a diode beside its pin, and every gate that an SRAM
# output drives gets one beside it. Tied inputs are left out, because the
# tie cell's drain already sits beside the pin.
set block        [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $diode_cell]
set diodes       {}

proc add_diode {net x y} {
    set name sram_diode_[llength $::diodes]
    set diode [odb::dbInst_create $::block $::diode_master $name]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend ::diodes $diode
}

proc tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in [list [lindex $::tie_high 0] [lindex $::tie_low 0]]} {
            return 1
        }
    }
    return 0
}

foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach pin [$macro getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[$pin isInputSignal]} {
            if {[tied $net]} continue
            set box [$pin getBBox]
            add_diode $net [$box xMin] [$box yMin]
        } elseif {[$pin isOutputSignal]} {
            foreach load [$net getITerms] {
                set gate [$load getInst]
                if {![$load isInputSignal] || [[$gate getMaster] isBlock]} continue
                add_diode $net {*}[$gate getLocation]
            }
        }
    }
}

# Only the diodes are legalized: every other cell is locked in place, so the
# clock tree and the placement stay as built.
set held {}
foreach inst [$block getInsts] {
    if {$inst in $diodes || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
connect_supplies
check_placement -verbose

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Metal2 is kept sparse because crowding it is what slows detailed routing
# most. These adjustments override the flat one used for placement.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

if {[catch {global_route -congestion_iterations 30 -congestion_report_file $output/congestion.rpt -verbose} message]} {
    write_db $output/groute_failed.odb
    error "global route overflows, see $output/congestion.rpt: $message"
}

set handle [open $output/timing.rpt w]
estimate_parasitics -global_routing
report_corner_slack $handle "global route"
flush $handle

# ------------------------------------------------------------------------------
# Repair at global route
# ------------------------------------------------------------------------------

# Extraction at the slow corner reads long nets heavier than the global
# route estimate, so slew and capacitance are repaired with 30% to spare.
repair_design -slew_margin 30 -cap_margin 30
incremental_legalize $output/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap -max_passes 10 -verbose

unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0.03 -verbose
set_case_analysis 0 [get_ports scan_en]
incremental_legalize $output/congestion_repair_timing.rpt

estimate_parasitics -global_routing
report_corner_slack $handle "repaired"
flush $handle

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

repair_antennas $diode_cell -iterations 5 -ratio_margin 30
check_placement -verbose

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fill only, because the decap cells break Metal1 spacing (M1.b).
filler_placement $fill_cells
check_placement -verbose

connect_supplies
check_supplies

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set_thread_count $threads
detailed_route \
    -output_drc $output/route_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1

set antenna_violations [repair_routed_antennas $output]

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

save_stage route
write_def $output/route.def
write_verilog -remove_cells $fill_cells $output/route.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Extraction comes after the outputs, because it drops the router's patches.
# Both corners read the one nominal extraction here, so these figures are
# estimates beside the sign-off extraction at maximum and minimum RC.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $output/route.spef
read_spef -corner slow $output/route.spef
read_spef -corner fast $output/route.spef

report_corner_slack $handle "extracted"
puts $handle [format "%-29s %8d" "diodes at SRAM edges" [llength $diodes]]
puts $handle [format "%-29s %8d" "antenna violations" $antenna_violations]
foreach clock {clk aclk} {
    puts $handle [format "%-29s %8.3f ns slow %8.3f ns fast" "$clock tree insertion" \
        [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
}
close $handle

report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format end -digits 3 >> $output/timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -format end -digits 3 >> $output/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $output/electrical.rpt
