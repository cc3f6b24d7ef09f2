# ==============================================================================
# layer_rc.tcl    Wire resistance and capacitance per signal layer
# ==============================================================================

# Extracts a routed database with the kit's OpenRCX rules, one resistor a
# wire segment, and prints each layer's mean resistance and nominal
# capacitance per micron for signal and clock nets. The figures of
# set_design_rc in flow/setup.tcl come from this report.
source flow/setup.tcl

set database $::env(RC_ODB)
read_kit
read_db $database

set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
dict for {layer ohms} $via_ohms { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules -max_res 0 -no_merge_via_res

# ------------------------------------------------------------------------------
# Sums by net kind and layer
# ------------------------------------------------------------------------------

set units [[ord::get_db_block] getDbUnitsPerMicron]
set sums {}
foreach net [[ord::get_db_block] getNets] {
    set kind [string tolower [$net getSigType]]
    if {$kind ni {signal clock}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach segment [$net getRSegs] {
        set shape [$wire getShape [$segment getShapeId]]
        if {![$shape isSegment]} continue
        set key [list $kind [[$shape getTechLayer] getName]]
        set length [expr {max([$shape getDX], [$shape getDY]) / double($units)}]
        dict set sums $key [lmap total [expr {[dict exists $sums $key] ? [dict get $sums $key] : {0 0 0}}] \
            value [list $length [$segment getResistance 0] [$segment getTotalCapacitance 0]] { expr {$total + $value} }]
    }
}
if {![dict size $sums]} { error "no routed wire segments in $database" }

puts [format "%-8s %-8s %12s %12s %12s" kind layer "length um" "ohm per um" "fF per um"]
foreach key [lsort [dict keys $sums]] {
    lassign [dict get $sums $key] length ohms farads
    puts [format "%-8s %-8s %12.0f %12.3f %12.4f" {*}$key $length [expr {$ohms / $length}] [expr {$farads / $length}]]
}
