# ==============================================================================
# synth_regs.tcl    Patched register file synthesized in its top level
# ==============================================================================

source flow/setup.tcl

set sources $::env(ECO_SOURCES)
set output  $build_root/logic
file mkdir $output

# The other units are black boxes, so the netlist holds the register file,
# its reset synchronizer and the top-level glue between them. Registers and
# nets outside it keep the names of the flat synthesis, as the ECO needs.
set boxes {jd_fe_if jd_band_builder jd_pass_seq jd_soft_mapper jd_cancel_lane jd_filter jd_dec_if
           jd_sram_512x64 jd_sram_512x32 jd_clock_gate}

yosys read_liberty -lib $cell_lib(slow)
foreach name $macro_names { yosys read_liberty -lib [kit_file $macro_suffix(slow) $name] }
set box_args {}
foreach box $boxes { lappend box_args --blackboxed-module $box }
yosys read_slang --top $design {*}$box_args {*}$sources
yosys hierarchy -check -top $design

# ------------------------------------------------------------------------------
# Synthesis as for the block
# ------------------------------------------------------------------------------

yosys synth -top $design -flatten -noabc
yosys opt_clean -purge
yosys splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

yosys dfflibmap -liberty $cell_lib(slow) {*}$dont_use_args
yosys opt -undriven
yosys abc -liberty $cell_lib(slow) -D 8138 {*}$dont_use_args
yosys opt_clean -purge
yosys hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
yosys setundef -zero
yosys insbuf -buf sg13g2_buf_1 A X
yosys opt_clean -purge
yosys check -assert

yosys write_verilog -noattr -noexpr -nohex -nodec $output/logic.v
yosys tee -q -o $output/cells.rpt stat -liberty $cell_lib(slow)
