# ==============================================================================
# layout_image.tcl    DEF of the placed block for the layout picture
# ==============================================================================

source flow/setup.tcl

read_db $build_root/place/place.odb
write_def $build_root/place/place.def

set handle [open $build_root/place/lefs.txt w]
puts $handle [join [concat [list $tech_lef $cell_lef] $macro_lefs] ,]
close $handle
