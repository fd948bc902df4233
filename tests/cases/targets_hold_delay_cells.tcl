# ----------------------------------------------------------------------
# targets_hold_delay_cells.tcl  Routed partition whose hold cells are delay cells
# ----------------------------------------------------------------------
# expect: hold_buffer_goal

set flow_dir [file dirname [file dirname [file dirname [file normalize [info script]]]]]/flow
set build    $::env(CHECK_BUILD)
set folder   $::env(CHECK_FOLDER)

foreach part {settings design} {
    source $flow_dir/common/$part.tcl
}
source $flow_dir/tool_port/setup.tcl
read_views $macros
read_db $build/tool_port/final/tool_port.odb

# Every hold buffer becomes the widest delay cell of the kit.
set delay_cell HB4xp67_ASAP7_75t_R
set widest [[ord::get_db] findMaster $delay_cell]
set swapped 0
foreach inst [[block] getInsts] {
    if {![regexp $hold_buffer_pattern [$inst getName]]} continue
    $inst swapMaster $widest
    incr swapped
}

# Data buffers of the layout then become the smallest delay cell and
# take hold cell names, until the delay cells alone make 2.7% of the
# standard-cell area, above the 2.6% goal and below the 8.0% limit.
# Left out, they would leave the share at zero. The smaller cell keeps
# every buffer inside its old site, so utilization stays in its band.
proc cell_area {inst} {
    set master [$inst getMaster]
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set area 0.0
set hold_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILL|DECAP)} [$master getName]]} continue
    set area [expr {$area + [cell_area $inst]}]
    if {[regexp $hold_buffer_pattern [$inst getName]]} { set hold_area [expr {$hold_area + [cell_area $inst]}] }
}
set small [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
set added 0
foreach inst [[block] getInsts] {
    if {$hold_area >= 0.027 * $area} break
    if {![string match BUFx* [[$inst getMaster] getName]] || [regexp {^(clk|skew|gate_drive|hold)} [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set area [expr {$area - [cell_area $inst]}]
    $inst swapMaster $small
    $inst rename hold_case_$added
    set area [expr {$area + [cell_area $inst]}]
    set hold_area [expr {$hold_area + [cell_area $inst]}]
    incr added
}
if {!$swapped || $hold_area < 0.027 * $area} {
    error "targets_hold_delay_cells: $swapped hold buffers, $added data buffers made delay cells, [format %.2f [expr {100.0 * $hold_area / $area}]]% of the area"
}
puts [format "case: %d hold buffers made %s, %d data buffers made HB1xp67 hold cells, %.2f%% of %.1f um2" \
    $swapped $delay_cell $added [expr {100.0 * $hold_area / $area}] $area]

file mkdir $folder
write_db $folder/tool_port.odb
