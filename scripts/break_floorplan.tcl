# ==============================================================================
# break_floorplan.tcl    Placed copy with one SRAM turned R90
# ==============================================================================

source flow/setup.tcl

read_db $build_root/place/place.odb

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { set victim $inst }
}
set location [$victim getLocation]
$victim setPlacementStatus PLACED
$victim setOrient R90
$victim setLocation {*}$location
$victim setPlacementStatus FIRM
puts "turned [$victim getName] to [$victim getOrient]"

file mkdir $build_root/check
write_db $build_root/check/broken.odb
