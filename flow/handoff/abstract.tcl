# ----------------------------------------------------------------------
# abstract.tcl  Handed-off LEF abstract of one level
# ----------------------------------------------------------------------

set level  $::env(HANDOFF_LEVEL)
set build  $::env(FLOW_BUILD)
set folder $build/handoff/$level

file mkdir $folder
read_db $build/$level/final/$level.odb

# Shapes grow by one spacing unit only, so that the free tracks between
# wires stay open to the router above. The default of ten closed all but
# 2 of 1,373 M4 tracks of the partition.
write_abstract_lef -bloat_factor 1 $folder/$level.lef
puts "handoff: $folder/$level.lef"
