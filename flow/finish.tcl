# ==============================================================================
# finish.tcl    Final database, DEF and netlist of the block
# ==============================================================================

source flow/setup.tcl

open_stage eco
connect_supplies
check_supplies

set output $build_root/final
file mkdir $output
set block [ord::get_db_block]

save_stage final

# ------------------------------------------------------------------------------
# DEF for streaming
# ------------------------------------------------------------------------------

# The notch's routing obstructions and placement blockage are taken out of
# the DEF, or KLayout streams them as shapes of their own.
foreach obstruction [$block getObstructions] {
    if {![$obstruction isSystemReserved]} { odb::dbObstruction_destroy $obstruction }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSystemReserved]} { odb::dbBlockage_destroy $blockage }
}
write_def $output/final.def

set handle [open $output/lefs.txt w]
puts $handle [join [concat [list $tech_lef $cell_lef] $macro_lefs] \n]
close $handle

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

write_verilog -remove_cells $fill_cells $output/final.v
