# ----------------------------------------------------------------------
# targets_hold_floor.tcl  Routed partition with fast input buffers
# ----------------------------------------------------------------------
# mode: func
# expect: hold_floor/func/ff

set flow_dir [file dirname [file dirname [file dirname [file normalize [info script]]]]]/flow
set build    $::env(CHECK_BUILD)
set folder   $::env(CHECK_FOLDER)

foreach part {settings design} {
    source $flow_dir/common/$part.tcl
}
source $flow_dir/tool_port/setup.tcl
read_views $macros
read_db $build/tool_port/final/tool_port.odb

# The worst hold paths at FF run from an input port through its input
# buffer to a register. Each RVT input buffer becomes its SLVT twin,
# which takes a few ps off those paths. Nets keep their names, so the
# final SPEF still serves.
set swapped 0
foreach inst [[block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match input* [$inst getName]] || ![regexp {^(BUF.*)_R$} $name -> base]} continue
    $inst swapMaster [[ord::get_db] findMaster ${base}_SL]
    incr swapped
}
if {!$swapped} { error "targets_hold_floor: no input buffer to swap" }
puts "case: $swapped input buffers made SLVT"

file mkdir $folder
write_verilog $folder/tool_port.v
