# ==============================================================================
# extract.tcl    Parasitics of a routed database at both corners
# ==============================================================================

# Extraction rewrites the wires that it reads and drops the router's patches,
# so it runs in a session of its own and the caller reads the SPEF files.
source flow/setup.tcl

set database $::env(EXTRACT_ODB)
set output   $::env(EXTRACT_DIR)
file mkdir $output

read_db $database

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# The kit's OpenRCX rules and via resistances, with the capacitance taken 12%
# high at the slow corner and 12% low at the fast one, as at sign-off.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
dict for {layer ohms} $via_ohms { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $output/nominal.spef

# ------------------------------------------------------------------------------
# Corner copies
# ------------------------------------------------------------------------------

dict for {corner scale} $corner_scale {
    set source [open $output/nominal.spef]
    set target [open $output/$corner.spef w]
    while {[gets $source line] >= 0} {
        if {[regexp {^\*C_UNIT } $line]} { set line "*C_UNIT $scale PF" }
        puts $target $line
    }
    close $source
    close $target
}
