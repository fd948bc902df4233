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

# Every hold buffer becomes the widest buffer, about five times its area.
set widest [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set swapped 0
foreach inst [[block] getInsts] {
    if {![regexp $hold_buffer_pattern [$inst getName]]} continue
    $inst swapMaster $widest
    incr swapped
}
puts "case: $swapped hold buffers made BUFx24"

file mkdir $folder
write_db $folder/tool_port.odb
