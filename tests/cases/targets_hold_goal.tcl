# ----------------------------------------------------------------------
# targets_hold_goal.tcl  Routed top with BUFx2 hold buffers between goal and limit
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

# Every hold buffer of the top becomes BUFx2. The build's 6,486 hold
# buffers then take 7.9% of standard-cell area, above the 6.0% goal and
# below the 10% limit, where their own mix of sizes takes 9.0%.
set smallest [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set swapped 0
foreach inst [[block] getInsts] {
    if {![regexp $hold_buffer_pattern [$inst getName]]} continue
    $inst swapMaster $smallest
    incr swapped
}
if {!$swapped} { error "targets_hold_goal: no hold buffer to swap" }
puts "case: $swapped hold buffers made BUFx2"

# Nets keep their names, so the final SPEF still serves the clock tree
# checks. Without it they would read placement estimates.
file mkdir $folder
write_db $folder/aspidiske.odb
file delete $folder/aspidiske.spef
file link -symbolic $folder/aspidiske.spef [file normalize $build/aspidiske/final/aspidiske.spef]
