# ----------------------------------------------------------------------
# targets_hold_floor.tcl  Routed partition without its hold cells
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

# The worst hold paths at FF run through the cells that hold repair
# added. Each hold cell is taken out, its loads joined to its input net,
# which leaves the repaired paths with no padding. Other nets keep their
# names, so the final SPEF still serves them.
set removed 0
foreach inst [[block] getInsts] {
    if {![regexp $hold_buffer_pattern [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    foreach bterm [$output getBTerms] {
        $bterm disconnect
        $bterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
}
if {!$removed} { error "targets_hold_floor: no hold cell to take out" }
puts "case: $removed hold cells taken out"

file mkdir $folder
write_verilog $folder/tool_port.v
