# ----------------------------------------------------------------------
# targets_hold_share.tcl  Routed partition with oversized hold buffers
# ----------------------------------------------------------------------
# expect: hold_buffer_area

set flow_dir [file dirname [file dirname [file dirname [file normalize [info script]]]]]/flow
set build    $::env(CHECK_BUILD)
set folder   $::env(CHECK_FOLDER)

foreach part {settings design} {
    source $flow_dir/common/$part.tcl
}
source $flow_dir/tool_port/setup.tcl
read_views $macros
read_db $build/tool_port/final/tool_port.odb

# Every hold cell becomes the widest buffer, and data buffers of the
# layout become it too under hold cell names, until hold cells make 9%
# of the standard-cell area, above the 8% limit.
proc cell_area {inst} {
    set master [$inst getMaster]
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set widest [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set swapped 0
foreach inst [[block] getInsts] {
    if {![regexp $hold_buffer_pattern [$inst getName]]} continue
    $inst swapMaster $widest
    incr swapped
}
set area 0.0
set hold_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILL|DECAP)} [$master getName]]} continue
    set area [expr {$area + [cell_area $inst]}]
    if {[regexp $hold_buffer_pattern [$inst getName]]} { set hold_area [expr {$hold_area + [cell_area $inst]}] }
}
set named 0
foreach inst [[block] getInsts] {
    if {$hold_area >= 0.09 * $area} break
    if {![string match BUFx* [[$inst getMaster] getName]] || [regexp {^(clk|skew|gate_drive|hold)} [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set area [expr {$area - [cell_area $inst]}]
    $inst swapMaster $widest
    $inst rename hold_case_$named
    set area [expr {$area + [cell_area $inst]}]
    set hold_area [expr {$hold_area + [cell_area $inst]}]
    incr named
}
if {!$swapped || $hold_area < 0.09 * $area} {
    error "targets_hold_share: $swapped hold cells, $named data buffers, [format %.2f [expr {100.0 * $hold_area / $area}]]%"
}
puts [format "case: %d hold buffers made BUFx24, %d data buffers too, %.2f%%" $swapped $named [expr {100.0 * $hold_area / $area}]]

file mkdir $folder
write_db $folder/tool_port.odb
