# ----------------------------------------------------------------------
# targets_gated_floor.tcl  Placed partition with one gate bypassed
# ----------------------------------------------------------------------
# expect: clock_gating

set flow_dir [file dirname [file dirname [file dirname [file normalize [info script]]]]]/flow
set build    $::env(CHECK_BUILD)
set folder   $::env(CHECK_FOLDER)

foreach part {settings design} {
    source $flow_dir/common/$part.tcl
}
source $flow_dir/tool_port/setup.tcl
read_views $macros
read_db $build/tool_port/detail/tool_port.odb

# The flops behind the first register clock gate move onto the gate's
# own clock net, as a netlist that lost that gate would have them.
set moved 0
foreach gate [[block] getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set flops {}
    foreach iterm [$output getITerms] {
        if {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} { lappend flops $iterm }
    }
    if {![llength $flops]} continue
    set clock [[$gate findITerm CLK] getNet]
    foreach iterm $flops {
        $iterm disconnect
        $iterm connect $clock
        incr moved
    }
    break
}
if {!$moved} { error "targets_gated_floor: no gated flop to spoil" }
puts "case: $moved flops taken off their gate"

file mkdir $folder
write_db $folder/tool_port.odb
