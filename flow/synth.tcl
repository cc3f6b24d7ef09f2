# ==============================================================================
# synth.tcl    Yosys synthesis to the slow corner
# ==============================================================================

source flow/setup.tcl

set top    [expr {[info exists ::env(SYNTH_TOP)] ? $::env(SYNTH_TOP) : $design}]
set output $build_root/synth
file mkdir $output

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

set handle [open design.json]
set json [read $handle]
close $handle
regexp {"files"\s*:\s*\[([^\]]*)\]} $json -> file_list
set sources [regexp -all -inline {[^",\s]+\.s?v} $file_list]
if {[info exists ::env(SYNTH_SOURCES)]} { set sources $::env(SYNTH_SOURCES) }

# Clock gate and SRAMs stay black boxes with their Liberty pins.
yosys read_liberty -lib $cell_lib(slow)
foreach name $macro_names { yosys read_liberty -lib [kit_file $macro_suffix(slow) $name] }

yosys read_slang --top $top {*}$sources
yosys hierarchy -check -top $top

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------

# The accumulator nets are kept through optimization, or their flops would be
# named after whichever alias survives (often a port of the lane).
yosys setattr -set keep 1 w:acc_* w:*.acc_*

yosys synth -top $top -flatten -noabc
yosys opt_clean -purge
yosys splitnets

# ------------------------------------------------------------------------------
# Register names
# ------------------------------------------------------------------------------

proc selection {pattern} {
    yosys tee -q -o $::output/selection.lst select -list {*}$pattern
    set handle [open $::output/selection.lst]
    set names [lmap line [split [string trim [read $handle]] \n] { regsub {^[^/]*/} $line {} }]
    close $handle
    return $names
}

set renames {}
foreach net [selection {w:acc_* w:*.acc_*}] {
    set cell [lindex [selection [list w:$net %ci1 t:\$_*DFF* %i]] 0]
    if {[string match {$*} $cell]} { dict set renames $cell ${net}_reg }
}
yosys cd $top
dict for {cell name} $renames { yosys rename $cell $name }
yosys cd ..
yosys rename -wire -suffix _reg t:\$_*DFF*
file delete $output/selection.lst

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------

set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

set clock_period_ps 8138

yosys dfflibmap -liberty $cell_lib(slow) {*}$dont_use_args
yosys opt -undriven
yosys abc -liberty $cell_lib(slow) -D $clock_period_ps {*}$dont_use_args
yosys opt_clean -purge

yosys hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
yosys setundef -zero
yosys insbuf -buf sg13g2_buf_1 A X
yosys opt_clean -purge
yosys check -assert

# ------------------------------------------------------------------------------
# Netlist and reports
# ------------------------------------------------------------------------------

yosys write_verilog -noattr -noexpr -nohex -nodec $output/synth.v
set area_libs [list -liberty $cell_lib(slow)]
foreach name $macro_names { lappend area_libs -liberty [kit_file $macro_suffix(slow) $name] }
yosys tee -q -o $output/cells.rpt stat {*}$area_libs
