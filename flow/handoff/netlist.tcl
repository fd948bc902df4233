# ----------------------------------------------------------------------
# netlist.tcl  Final netlists with and without physical cells
# ----------------------------------------------------------------------

set level  $::env(HANDOFF_LEVEL)
set source $::env(HANDOFF_SOURCE)/$level
set folder $::env(HANDOFF_FOLDER)

file mkdir $folder
read_db $source.odb

# Physical-only masters
set physical {}
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        dict incr counts $name
    }
}
set physical [lsort [dict keys $counts]]
dict for {name count} $counts {
    puts [format "physical: %-28s %8d" $name $count]
}
puts "instances: [llength [[ord::get_db_block] getInsts]]"

write_verilog $folder/${level}_physical.v
write_verilog -remove_cells $physical $folder/$level.v
puts "handoff: $folder/${level}_physical.v $folder/$level.v"
