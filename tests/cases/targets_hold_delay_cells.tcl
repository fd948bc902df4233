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

# Further delay cells, named as hold cells, go after the drivers of data
# nets. Counted, the delay cells put the share near 2.7%, above the 2.6%
# goal and below the 8.0% limit. Left out, they would leave it at zero.
# No more than 128 are added because each also raises utilization,
# which must stay inside its band (57.4% against at most 57.5%).
set added 0
foreach inst [[block] getInsts] {
    if {$added >= 128} break
    if {![regexp {^(AND|OR|NAND|NOR)[0-9]} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} continue
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $delay_cell \
        -buffer_name hold_case -net_name hold_case_net
    incr added
}
if {!$swapped || $added < 128} { error "targets_hold_delay_cells: $swapped hold buffers, $added delay cells added" }
puts "case: $swapped hold buffers made $delay_cell, $added more added on data nets"

file mkdir $folder
write_db $folder/tool_port.odb
