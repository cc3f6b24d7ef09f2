# ==============================================================================
# pdn.tcl    Power grid of the block and over the SRAMs
# ==============================================================================

source flow/setup.tcl

open_stage floorplan
connect_supplies

set_voltage_domain -name Core -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard-cell grid
# ------------------------------------------------------------------------------

# The TopMetal1 straps are the block's supply pins. TopMetal2 is left to the
# chip, which joins the block where its own straps cross these.
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1

# Each Metal5 strap lies midway between two rails (an offset of 5.5 rows),
# because one on top of a rail blocks that rail's via stacks to TopMetal1.
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5    -width 2.0 -pitch 37.8 -offset 20.79
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 75.6 -offset 37.8

# The rails and the Metal5 straps both run horizontally, so the rails are fed
# from the TopMetal1 straps by via stacks where they cross.
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# The SRAMs' VDD!, VDDARRAY! and VSS! pins run upright on Metal4 over the
# macro, so Metal5 straps at the core pitch cross them and drop vias.
set srams [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]
define_pdn_grid -name sram -macro -instances $srams -grid_over_boundary -voltage_domains Core

add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 37.8 -offset 20.79

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage pdn
