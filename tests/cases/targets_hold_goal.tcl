# ----------------------------------------------------------------------
# targets_hold_goal.tcl  Routed top with hold cells between goal and limit
# ----------------------------------------------------------------------
# level: aspidiske
# expect: hold_buffer_goal

set flow_dir [file dirname [file dirname [file dirname [file normalize [info script]]]]]/flow
set build    $::env(CHECK_BUILD)
set folder   $::env(CHECK_FOLDER)

foreach part {settings design} {
    source $flow_dir/common/$part.tcl
}
set ::env(FLOW_BUILD) $build
source $flow_dir/aspidiske/setup.tcl
read_views $macros
read_db $build/aspidiske/final/aspidiske.odb

# Every hold cell of the top becomes BUFx2, and data buffers of the
# layout then take hold cell names until hold cells make 7% of the
# standard-cell area, above the 6.0% goal and below the 10% limit.
proc cell_area {inst} {
    set master [$inst getMaster]
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set smallest [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set swapped 0
foreach inst [[block] getInsts] {
    if {![regexp $hold_buffer_pattern [$inst getName]]} continue
    $inst swapMaster $smallest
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
    if {$hold_area >= 0.07 * $area} break
    if {![string match BUFx* [[$inst getMaster] getName]] || [regexp {^(clk|skew|gate_drive|hold)} [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    $inst rename hold_case_$named
    set hold_area [expr {$hold_area + [cell_area $inst]}]
    incr named
}
set share [expr {100.0 * $hold_area / $area}]
if {!$swapped || $share < 6.5 || $share > 9.5} {
    error "targets_hold_goal: $swapped hold cells, $named data buffers named, [format %.2f $share]%"
}
puts [format "case: %d hold cells made BUFx2, %d data buffers named as hold cells, %.2f%%" $swapped $named $share]

# Nets keep their names, so the final SPEF still serves the clock tree
# checks. Without it they would read placement estimates.
file mkdir $folder
write_db $folder/aspidiske.odb
file delete $folder/aspidiske.spef
file link -symbolic $folder/aspidiske.spef [file normalize $build/aspidiske/final/aspidiske.spef]
