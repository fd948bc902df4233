# ----------------------------------------------------------------------
# targets_hold_names.tcl  Routed partition with inverters named as hold cells
# ----------------------------------------------------------------------
# expect: hold_buffer_names

set flow_dir [file dirname [file dirname [file dirname [file normalize [info script]]]]]/flow
set build    $::env(CHECK_BUILD)
set folder   $::env(CHECK_FOLDER)

foreach part {settings design} {
    source $flow_dir/common/$part.tcl
}
source $flow_dir/tool_port/setup.tcl
read_views $macros
read_db $build/tool_port/final/tool_port.odb

# The first ten hold buffers become inverters of the same pins, which
# keep the hold name but are no buffers by function.
set inverter [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
set swapped 0
foreach inst [[block] getInsts] {
    if {$swapped >= 10} break
    if {![regexp $hold_buffer_pattern [$inst getName]]} continue
    $inst swapMaster $inverter
    incr swapped
}
if {$swapped < 10} { error "targets_hold_names: only $swapped hold buffers" }
puts "case: $swapped hold buffers made INVx2"

file mkdir $folder
write_db $folder/tool_port.odb
