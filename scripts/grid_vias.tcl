# ----------------------------------------------------------------------
# grid_vias.tcl  Supply via and cut counts by layer
# ----------------------------------------------------------------------

read_db $::env(GRID_DB)
set block [ord::get_db_block]

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set vias [dict create]
    set cuts [dict create]
    set single [dict create]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via ne "NULL" && $via ne ""} {
                set layer [[$via getBottomLayer] getName]
                set count 0
                foreach shape [$via getBoxes] {
                    if {[[$shape getTechLayer] getType] eq "CUT"} { incr count }
                }
            } else {
                set via [$box getTechVia]
                set layer [[$via getBottomLayer] getName]
                set count 1
            }
            dict incr vias $layer
            dict incr cuts $layer $count
            if {$count == 1} { dict incr single $layer }
        }
    }
    foreach layer [lsort [dict keys $vias]] {
        set one [expr {[dict exists $single $layer] ? [dict get $single $layer] : 0}]
        puts [format "%-4s from %-3s  %7d vias  %8d cuts  %7d single-cut" \
            $net_name $layer [dict get $vias $layer] [dict get $cuts $layer] $one]
    }
}
