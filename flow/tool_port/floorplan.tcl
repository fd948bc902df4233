# ----------------------------------------------------------------------
# floorplan.tcl  Tool port outline, macro, taps, grid, pins and scan
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Outline from the synthesized area
# ----------------------------------------------------------------------
# Core area holds the cells with their scan flops and the layout's
# growth (layout_growth), the macro and the taps at the target
# utilization, in the partition's 5:3 aspect.

set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match DFFHQN* [$master getName]]} { incr flops }
}
set scan_area [expr {$flops * $scan_area_step}]

set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [expr {[microns [$tap_master getWidth]] * $row_height}]
set core_needed [expr {(($cell_area + $scan_area) * $layout_growth + $macro_area) * 100.0 / $utilization}]
set core_height [expr {sqrt($core_needed / $aspect)}]
set rows [expr {int(ceil($core_height / $row_height))}]
set tap_total [expr {$rows * (2 + ceil($aspect * $core_height / $tap_distance)) * $tap_area}]
set core_needed [expr {$core_needed + $tap_total * 100.0 / $utilization}]

set core_height [expr {ceil(sqrt($core_needed / $aspect) / $row_height) * $row_height}]
set core_width  [expr {ceil($core_needed / $core_height / $site_width) * $site_width}]
if {[info exists core_outline]} {
    lassign $core_outline core_width core_height
}
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "outline: cells %.1f um2, scan %.1f um2 (%d flops), macro %.1f um2, taps %.1f um2" \
    $cell_area $scan_area $flops $macro_area $tap_total]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_script
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------
# Crossing FIFO macro
# ----------------------------------------------------------------------
# Flush with the south and east core edges, pins (west edge, M4) facing
# the tool-side logic and the gearbox above it.

set core [[block] getCoreArea]
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set master [$inst getMaster]
    set x [expr {[$core xMax] - [$master getWidth]}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / [dbu $site_width]) * [dbu $site_width]}]
    $inst setOrient R0
    $inst setLocation $x [$core yMin]
    $inst setPlacementStatus "FIRM"
    puts [format "macro: %s at %.3f %.3f R0" [$inst getName] [microns $x] [microns [$core yMin]]]
}
check_macro_pins

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

swap_scan_flops

# ----------------------------------------------------------------------
# Taps and rows around the macro
# ----------------------------------------------------------------------

tapcell -distance $tap_distance \
    -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

check_macros $macro_halo

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

build_power_grid $supply_layer $strap_pitch
check_supply_pins

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

place_pin_table $pin_table $pin_layer $pin_margin

puts [format "utilization: %.1f%%" [utilization]]
