# ==============================================================================
# timing_model.tcl    Liberty model of the block at one corner
# ==============================================================================

source flow/setup.tcl

set corner $::env(VIEW_CORNER)
set output $build_root/views
file mkdir $output

# Only this corner's Liberty is loaded. With both in one session the fast
# model gets the slow clock-to-output, which hides hold misses at the chip.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $libs($corner) { read_liberty $lib }
read_db $build_root/final/final.odb
set_thread_count $threads

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

read_spef $output/${design}_$corner.spef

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

# write_timing_model lists the supply ports as signal inputs. They are
# rewritten as pg_pin groups, as in the kit's SRAM models, so that the
# model's signal pins are exactly those of the abstract and the netlist.
set lib $output/${design}_$corner.lib
set handle [open $lib]
set text [read $handle]
close $handle
if {![regexp {\n(\s*)nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> indent voltage]} { error "no nom_voltage in $lib" }

set voltages {}
foreach port [[ord::get_db_block] getBTerms] {
    set type [$port getSigType]
    if {$type ni {POWER GROUND}} continue
    set name [$port getName]
    set level [expr {$type eq "POWER" ? $voltage : 0.0}]
    append voltages "${indent}voltage_map ($name, $level);\n"
    set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    set pattern "\n(\\s*)pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    set replacement "\n\\1pg_pin(\"$name\") {\n\\1  pg_type : $pg_type;\n\\1  voltage_name : $name;\n\\1}"
    if {[regsub $pattern $text $replacement text] != 1} { error "supply port $name not found once in $lib" }
}
regsub {\n(\s*)nom_voltage[^\n]*\n} $text "&$voltages" text

set handle [open $lib w]
puts -nonewline $handle $text
close $handle
