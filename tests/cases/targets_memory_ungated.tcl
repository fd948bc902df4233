# ----------------------------------------------------------------------
# targets_memory_ungated.tcl  Placed partition with its FIFO ungated
# ----------------------------------------------------------------------
# expect: memory_clock_gates

set flow_dir [file dirname [file dirname [file dirname [file normalize [info script]]]]]/flow
set build    $::env(CHECK_BUILD)
set folder   $::env(CHECK_FOLDER)

foreach part {settings design} {
    source $flow_dir/common/$part.tcl
}
source $flow_dir/tool_port/setup.tcl
read_views $macros
read_db $build/tool_port/detail/tool_port.odb

# The FIFO's write clock pin moves from its gate's output to the gate's
# own clock net.
set moved 0
foreach inst [[block] getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm wclk]
    foreach candidate [[$pin getNet] getITerms] {
        if {![$candidate isOutputSignal]} continue
        set gate [$candidate getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set clock [[$gate findITerm CLK] getNet]
        $pin disconnect
        $pin connect $clock
        incr moved
        break
    }
}
if {!$moved} { error "targets_memory_ungated: no gated memory clock pin to spoil" }
puts "case: $moved memory clock pins taken off their gates"

file mkdir $folder
write_db $folder/tool_port.odb
