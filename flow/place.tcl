# ==============================================================================
# place.tcl    Placement, scan stitching and placed timing
# ==============================================================================

source flow/setup.tcl
source flow/scan.tcl

open_stage pdn
read_sdc $func_sdc
set_dont_use $dont_use

# The flow leaves the scan enable free, so that its tree is buffered and the
# shift paths are repaired. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

set output $build_root/place
file mkdir $output

# The placer can leave cells in halos and in slivers that lost their rows,
# so legalization may move a cell up to 500 um across and 200 um up or down.
set legal_x 500
set legal_y 200

# ------------------------------------------------------------------------------
# SRAM read registers
# ------------------------------------------------------------------------------

# A_DOUT comes 6.4 to 6.8 ns after A_CLK at the slow corner, so its register
# must sit at the pin. Each read register is put in front of its pin, just
# outside the halo on the side that the macro faces, in three staggered
# rows, and held there while the global placer arranges the logic it feeds.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set halo  [expr {40 * $units}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set read_registers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set facing_up [expr {[$inst getOrient] eq "MX"}]
    set index 0
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] - pin_x pin_y
        foreach load [[$iterm getNet] getITerms] {
            set register [$load getInst]
            if {$register eq $inst || ![[$register getMaster] isSequential]} continue
            set stagger [expr {$index % 3}]
            set y [expr {$facing_up ? [$box yMax] + $halo + $stagger * $row_height
                                    : [$box yMin] - $halo - ($stagger + 1) * $row_height}]
            $register setLocation [expr {$pin_x - [[$register getMaster] getWidth] / 2}] $y
            $register setPlacementStatus FIRM
            lappend read_registers $register
            incr index
        }
    }
}
puts "SRAM read registers held at their pins: [llength $read_registers]"

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -skip_io -density 0.60
foreach register $read_registers { $register setPlacementStatus PLACED }

# The placer still leaves some cells over a macro or its halo, and so does
# repair_design with the repeaters of nets that pass over the macros. Each
# is moved out before legalization, which would otherwise take the nearest
# free row, possibly on the macro's far side (a lane's product register went
# 287 um north of its lane, behind u_sram_c0b).
move_out_of_blockages

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

stitch_scan_chains $output/scan_chains.rpt

# ------------------------------------------------------------------------------
# Ports, ties and electrical repair
# ------------------------------------------------------------------------------

# buffer_ports passes over inputs held by case analysis, so test_mode gets
# its buffer by hand.
buffer_ports -buffer_cell sg13g2_buf_4
set test_net [[[ord::get_db_block] findBTerm test_mode] getNet]
insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$test_net getName]] -buffer_name test_mode_buffer

# The placer leaves a port buffer by the logic on its net, and a constant
# output's buffer ended 1.3 mm from its port with a 2.8 ns slew that repair
# passes over. Each port buffer is put at its port, so that the long wire
# inside the block has a sized driver or load at its end.
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set buffer [[lindex [$net getITerms] 0] getInst]
    set master [$buffer getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} continue
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
}
move_out_of_blockages

repair_tie_fanout -separation 5 [join $tie_high /]
repair_tie_fanout -separation 5 [join $tie_low /]

estimate_parasitics -placement
repair_design
move_out_of_blockages

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

detailed_placement -max_displacement [list $legal_x $legal_y]

# A second pass catches the slew left on long SRAM input nets once the first
# pass has split their fanout.
estimate_parasitics -placement
repair_design
move_out_of_blockages
detailed_placement -max_displacement [list $legal_x $legal_y]

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Setup is repaired in functional mode; scan_en goes back under case analysis
# so that shift paths do not compete for the repair.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -max_passes 10 -verbose
detailed_placement -max_displacement [list $legal_x $legal_y]
check_placement -verbose

connect_supplies
check_supplies

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement

report_wns -digits 3 > $output/timing.rpt
report_tns -digits 3 >> $output/timing.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end -digits 3 >> $output/timing.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 3 > $output/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $output/electrical.rpt

# check_setup also lists endpoints that only a set_max_delay bounds (the
# reset synchronizers), so each listed pin is looked up again for a path with
# a finite slack.
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $output/check_setup.rpt
set handle [open $output/check_setup.rpt]
set listed [split [read $handle] \n]
close $handle
set handle [open $output/unconstrained.rpt w]
foreach line $listed {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pins [get_pins -quiet $name]
    if {![llength $pins]} { set pins [get_ports -quiet $name] }
    set paths {}
    if {[llength $pins]} { set paths [find_timing_paths -to $pins -path_delay max] }
    if {![llength $paths] || [get_property [lindex $paths 0] slack] eq "INF"} { puts $handle $name }
}
close $handle

save_stage place
