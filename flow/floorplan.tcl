# ==============================================================================
# floorplan.tcl    L outline, macros, pins and scan flops
# ==============================================================================

source flow/setup.tcl

read_kit
read_verilog $build_root/synth/synth.v
link_design $design
set_thread_count $threads

file mkdir $build_root/floorplan
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [ord::get_db_tech]

proc um  {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }
proc snap {value step} { expr {round($value / $step) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

# Swapped here because scan_replace fails on a database that has a power grid.
# The chains are stitched after global placement.
scan_replace

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set utilization  0.53
set aspect       1.4
set notch_width  0.40
set notch_height 0.45
set site_width   0.48
set row_height   3.78
set margin_x     [expr {10 * $site_width}]
set margin_y     [expr {1 * $row_height}]

# The core L is the die L shrunk by the margins, and its area carries the
# cells and macros at the target utilization:
#   (aspect H - 2 mx)(H - 2 my) - notch_width notch_height aspect H^2 = area
# The outline was frozen at RTL freeze from the scan-replaced cell area of
# that netlist, so later netlists keep the same die.
set frozen_cell_area 491900.17
set l_area [expr {($frozen_cell_area + $macro_area) / $utilization}]
set a [expr {$aspect * (1.0 - $notch_width * $notch_height)}]
set b [expr {-2.0 * ($margin_y * $aspect + $margin_x)}]
set c [expr {4.0 * $margin_x * $margin_y - $l_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set die_width  [expr {$aspect * $die_height}]

# Core corners on the site and row grid, die corners one margin outside
set core_left   $margin_x
set core_bottom $margin_y
set core_right  [snap [expr {$die_width - $margin_x}] $site_width]
set core_top    [snap [expr {$die_height - $margin_y}] $row_height]
set notch_x     [snap [expr {(1.0 - $notch_width) * $die_width - $margin_x}] $site_width]
set notch_y     [snap [expr {(1.0 - $notch_height) * $die_height - $margin_y}] $row_height]

set die_right [expr {$core_right + $margin_x}]
set die_top   [expr {$core_top + $margin_y}]
set die_notch_x [expr {$notch_x + $margin_x}]
set die_notch_y [expr {$notch_y + $margin_y}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_right 0 $die_right $die_notch_y $die_notch_x $die_notch_y $die_notch_x $die_top 0 $die_top] \
    -core_area [list $core_left $core_bottom $core_right $core_bottom $core_right $notch_y $notch_x $notch_y $notch_x $core_top $core_left $core_top]

make_design_tracks

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The gap between the correlation columns leaves 70 um of rows between the
# two halos, so the clock, reset and scan pins below it get their buffers
# beside them and the vertical routes between the legs have room.
set halo       40.0
set column_gap 150.0
set lane_field 250.0

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    regexp {u_sram_([a-z0-9]+)} [$inst getName] -> role
    set macro($role) $inst
}
foreach role {tap mf0 mf1 c0a c0b c1a c1b llr} {
    if {![info exists macro($role)]} { error "no SRAM instance u_sram_$role in the netlist" }
}

proc macro_size {role} {
    set master [$::macro($role) getMaster]
    list [um [$master getWidth]] [um [$master getHeight]]
}
lassign [macro_size c0a] wide_width macro_height
lassign [macro_size llr] narrow_width -

# Every macro has its pins on the lower edge in R0, so MX turns them upward.
# Callers round each corner away from the edge or macro that it keeps its
# halo to.
proc place_sram {role x y orientation} {
    set inst $::macro($role)
    $inst setOrient $orientation
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    set ::macro_box($role) [list $x $y [expr {$x + [um [[$inst getMaster] getWidth]]}] [expr {$y + [um [[$inst getMaster] getHeight]]}]]
}

# Correlation banks: lower row faces up, upper row faces down, lanes between
set c0_x      [snap_up [expr {$core_left + $halo}] $site_width]
set c1_x      [snap_up [expr {$c0_x + $wide_width + $column_gap}] $site_width]
set lower_y   [snap_up [expr {$core_bottom + $halo}] $row_height]
set upper_y   [snap_up [expr {$lower_y + $macro_height + $lane_field}] $row_height]
place_sram c0a $c0_x $lower_y MX
place_sram c1a $c1_x $lower_y MX
place_sram c0b $c0_x $upper_y R0
place_sram c1b $c1_x $upper_y R0

# Tap and LLR SRAMs along the top edge, facing down
set top_y [snap_down [expr {$core_top - $halo - $macro_height}] $row_height]
place_sram tap $c0_x $top_y R0

place_sram llr [snap_down [expr {$notch_x - $halo - $narrow_width}] $site_width] $top_y R0

# MF banks back to back, with equal channels for the MF read logic below and
# the front-end logic above
set upper_top [lindex $macro_box(c0b) 3]
set channel [expr {([lindex $macro_box(tap) 1] - $upper_top - 2 * $macro_height - $halo) / 2.0}]
set mf0_y [snap [expr {$upper_top + $channel}] $row_height]
place_sram mf0 $c0_x $mf0_y R0
place_sram mf1 $c0_x [snap_up [expr {[lindex $macro_box(mf0) 3] + $halo}] $row_height] MX

if {$channel < 2 * $halo} { error "the MF and front-end channels are $channel um, under two halos" }
if {[lindex $macro_box(c1b) 3] > $notch_y - $halo} { error "the upper correlation row reaches into the notch's halo" }
if {[lindex $macro_box(c1a) 2] > $core_right - $halo} { error "the c1 column reaches into the right halo" }
if {[lindex $macro_box(llr) 0] - [lindex $macro_box(tap) 2] < 2 * $halo} { error "the tap and LLR SRAMs are closer than two halos" }

# ------------------------------------------------------------------------------
# Rows and notch
# ------------------------------------------------------------------------------

# Slivers of rows between halos cannot carry the Metal1 rails, so rows
# narrower than 60 um, which the grid cannot reach, are dropped.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 60

# The global placer ignores missing rows, so each halo is also a placement
# blockage. Cells left there had to be legalized up to 450 um away.
foreach role [array names macro_box] {
    lassign $macro_box($role) x0 y0 x1 y1
    create_blockage -region [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}

# The die is an L, and the notch is blocked as well, so that no later step
# puts a cell, a wire or fill there.
set notch [list $die_notch_x $die_notch_y $die_right $die_top]
create_blockage -region $notch
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer {*}[lmap value $notch { dbu $value }]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc ports {patterns} {
    set names {}
    foreach bterm [$::block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
        }
    }
    lsort -dictionary -unique $names
}

# Spreads pins evenly over one stretch of an edge. A pin on a horizontal edge
# is a Metal2 stub reaching inward from it, one on a vertical edge a Metal3 stub.
proc place_pin_row {names edge position from to} {
    set step [expr {($to - $from) / double([llength $names])}]
    set along [expr {$from + $step / 2.0}]
    foreach name $names {
        switch $edge {
            bottom  { set layer Metal2; set size {0.2 1.0}; set center [list [snap $along 0.48] [expr {$position + 0.5}]] }
            top     { set layer Metal2; set size {0.2 1.0}; set center [list [snap $along 0.48] [expr {$position - 0.5}]] }
            left    { set layer Metal3; set size {1.0 0.2}; set center [list [expr {$position + 0.5}] [snap $along 0.42]] }
            right   { set layer Metal3; set size {1.0 0.2}; set center [list [expr {$position - 0.5}] [snap $along 0.42]] }
        }
        place_pin -pin_name $name -layer $layer -location $center -pin_size $size -placed_status
        dict set ::pin_edge $name $edge
        set along [expr {$along + $step}]
    }
}
set pin_edge {}

# Front end on the left edge, beside the front-end channel
set front_end [ports {fe_*}]
place_pin_row $front_end left 0 [lindex $macro_box(mf1) 3] [lindex $macro_box(tap) 1]

# A-priori port on the notch's vertical edge, below the LLR SRAM
place_pin_row [ports {dec_apr_*}] right $die_notch_x [expr {$die_notch_y + 10.0}] [lindex $macro_box(llr) 1]

# Extrinsic port on the notch's horizontal edge, above the filter
place_pin_row [ports {dec_ext_*}] top $die_notch_y [expr {$die_notch_x + 10.0}] [expr {$die_right - 10.0}]

# Core clock, reset and test pins in the gap between the correlation columns,
# the register port and its clock under the notch
set test_pins [ports {clk rst_n scan_en test_mode scan_in?[0-6]? scan_out?[0-6]?}]
place_pin_row $test_pins bottom 0 [lindex $macro_box(c0a) 2] [lindex $macro_box(c1a) 0]
set register_pins [ports {aclk aresetn s_axi_* irq scan_in?7? scan_out?7?}]
place_pin_row $register_pins bottom 0 [expr {[lindex $macro_box(c1a) 2] + $halo}] [expr {$die_right - 10.0}]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {![dict exists $pin_edge [$bterm getName]]} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "ports without a place on the outline: $unplaced" }

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set core_l_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) - ($core_right - $notch_x) * ($core_top - $notch_y)}]
set handle [open $build_root/floorplan/floorplan.rpt w]
puts $handle [format "%-24s %12.1f um2" "standard cells" $cell_area]
puts $handle [format "%-24s %12.1f um2" "macros" $macro_area]
puts $handle [format "%-24s %12.2f x %.2f um" "die bounding box" $die_right $die_top]
puts $handle [format "%-24s %12.2f x %.2f um" "core bounding box" [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]
puts $handle [format "%-24s %12.2f x %.2f um" "die notch" [expr {$die_right - $die_notch_x}] [expr {$die_top - $die_notch_y}]]
puts $handle [format "%-24s %12.1f um2" "core L area" $core_l_area]
puts $handle [format "%-24s %12.2f %%" "utilization over the L" [expr {100.0 * ($cell_area + $macro_area) / $core_l_area}]]
puts $handle [format "%-24s %12.3f" "bounding box aspect" [expr {$die_right / $die_top}]]
puts $handle [format "%-24s %12.1f um" "MF and front-end channels" $channel]
foreach role {tap llr mf1 mf0 c0b c1b c0a c1a} {
    puts $handle [format "%-24s %12s %s" "u_sram_$role" [$macro($role) getOrient] [lmap value $macro_box($role) { format %.2f $value }]]
}
close $handle

save_stage floorplan
