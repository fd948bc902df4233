# ----------------------------------------------------------------------
# targets_slvt.tcl  Placed partition with its RVT cells made SLVT
# ----------------------------------------------------------------------
# expect: slvt_share

set flow_dir [file dirname [file dirname [file dirname [file normalize [info script]]]]]/flow
set build    $::env(CHECK_BUILD)
set folder   $::env(CHECK_FOLDER)

foreach part {settings design} {
    source $flow_dir/common/$part.tcl
}
source $flow_dir/tool_port/setup.tcl
read_views $macros
read_db $build/tool_port/detail/tool_port.odb

set swapped 0
foreach inst [[block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_R$} $name -> base] || [string match TAPCELL* $name]} continue
    set twin [[ord::get_db] findMaster ${base}_SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped
}
puts "case: $swapped cells swapped to SLVT"

file mkdir $folder
write_db $folder/tool_port.odb
