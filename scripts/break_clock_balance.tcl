# ==============================================================================
# break_clock_balance.tcl    Clock tree copy with a delayed aclk root
# ==============================================================================

source flow/setup.tcl

set odb    $::env(BALANCE_ODB)
set broken $::env(BALANCE_BROKEN)

foreach lib $libs(slow) { read_liberty $lib }
read_db $odb

set block [ord::get_db_block]
set aclk_net [[$block findBTerm aclk] getNet]
set pin_box [[lindex [[$block findBTerm aclk] getBPins] 0] getBBox]
set units [$block getDbUnitsPerMicron]
set location [list [expr {[$pin_box xCenter] / double($units)}] [expr {[$pin_box yMax] / double($units) + 10.0}]]

# Four buffers in series at the port
for {set index 0} {$index < 4} {incr index} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$aclk_net getName]] \
        -buffer_name aclk_extra_$index -location $location
}
puts "put 4 sg13g2_buf_4 on the aclk root"

file mkdir [file dirname $broken]
write_db $broken
