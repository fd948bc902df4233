# ----------------------------------------------------------------------
# picture.tcl  The ECO's cells in the routed top, for the documents
# ----------------------------------------------------------------------
# openroad -exit flow/eco1/picture.tcl, with IMAGE_LEFS, IMAGE_DEF and
# IMAGE_BOXES set: writes the area around the register block and the
# outline of every cell that the edit added, for flow/eco1/picture.py.

foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set xs {}
set ys {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match eco1_* $name] && ![string match {u_regs.min_free*} $name]} continue
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
}
if {![llength $xs]} { error "picture: no cell of the edit" }
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set margin [expr {8 * $dbu}]
set area [list [expr {double([lindex $xs 0] - $margin) / $dbu}] [expr {double([lindex $ys 0] - $margin) / $dbu}] \
    [expr {double([lindex $xs end] + $margin) / $dbu}] [expr {double([lindex $ys end] + $margin) / $dbu}]]
puts "picture: [llength $xs] cells of the edit, area $area"

# Without the GUI nothing can be highlighted, so the cells' outlines are
# written out for the picture script, which draws them over the layout.
set channel [open $::env(IMAGE_BOXES) w]
puts $channel "area $area"
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match eco1_* $name] && ![string match {u_regs.min_free*} $name]} continue
    set box [$inst getBBox]
    puts $channel [format "cell %.3f %.3f %.3f %.3f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $channel
