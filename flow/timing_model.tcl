# ==============================================================================
# timing_model.tcl    Liberty model of the block at one corner
# ==============================================================================

source flow/setup.tcl

set stage  [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
set corner $::env(VIEW_CORNER)
set output $build_root/views
file mkdir $output

# Only this corner's Liberty is loaded. With both in one session the fast
# model gets the slow clock-to-output, which hides hold misses at the chip.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $libs($corner) { read_liberty $lib }
read_db $build_root/$stage/$stage.odb
set_thread_count $threads

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

set spef $output/${design}_$corner.spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    puts "timing_model: no $spef, so the clock tree is timed on placement estimates"
    set_design_rc
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# write_timing_model adds the delay of the clock port's driving cell to every
# arc, so the model is written from a copy of func.sdc without set_driving_cell.
set handle [open $func_sdc]
set lines [split [read $handle] \n]
close $handle
set model_sdc $output/func_model_$corner.sdc
set handle [open $model_sdc w]
puts -nonewline $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $handle

set ::clock_tree_built 1
read_sdc $model_sdc

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

write_timing_model -library_name ${design}_$corner -cell_name $design $output/${design}_$corner.lib
