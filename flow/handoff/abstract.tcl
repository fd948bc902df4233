# ----------------------------------------------------------------------
# abstract.tcl  Handed-off LEF abstract of one level
# ----------------------------------------------------------------------

set level  $::env(HANDOFF_LEVEL)
set source $::env(HANDOFF_SOURCE)/$level
set folder $::env(HANDOFF_FOLDER)

file mkdir $folder
read_db $source.odb

# Shapes grow by one spacing unit only, so that the free tracks between
# wires stay open to the router above. The default of ten closed all but
# 2 of 1,373 M4 tracks of the partition.
write_abstract_lef -bloat_factor 1 $folder/$level.lef
puts "handoff: $folder/$level.lef"
