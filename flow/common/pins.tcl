# ----------------------------------------------------------------------
# pins.tcl  Pin placement from a level's pin table
# ----------------------------------------------------------------------

# A table entry is a port pattern (cell_*) or a bus slice (cell_data[0:127]).
# Bits come out in the order of their names and then of their index.
proc expand_pin_entry {entry} {
    set slice {}
    if {[regexp {^(.+)\[(\d+):(\d+)\]$} $entry -> base low high]} {
        set entry $base
        set slice [list $low $high]
    }
    set found {}
    foreach bterm [[block] getBTerms] {
        set name [$bterm getName]
        if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
        } else {
            set base $name
            set index -1
        }
        if {![string match $entry $base]} continue
        if {[llength $slice] && ($index < [lindex $slice 0] || $index > [lindex $slice 1])} continue
        lappend found [list $base $index $name]
    }
    if {![llength $found]} { error "pin table: $entry names no port" }
    set ordered [lsort -integer -index 1 $found]
    return [lmap item [lsort -index 0 $ordered] { lindex $item 2 }]
}

# Spreads each edge's pins evenly, in table order from west to east, on
# the tracks of the pin layer, and fails on a port that the table leaves
# out or names twice.
proc place_pin_table {table layer_name margin} {
    set tech [ord::get_db_tech]
    set layer [$tech findLayer $layer_name]
    set die [[block] getDieArea]
    set pitch [$layer getPitchX]
    set offset [lindex [[[block] findTrackGrid $layer] getGridX] 0]
    set width [$layer getWidth]
    set depth [expr {4 * $width}]

    set placed {}
    foreach {edge entries} $table {
        set names {}
        foreach entry $entries {
            lappend names {*}[expand_pin_entry $entry]
        }
        set first [expr {[$die xMin] + [dbu $margin]}]
        set span [expr {[$die dx] - 2 * [dbu $margin]}]
        set count [llength $names]
        set step [expr {double($span) / $count}]
        if {$step < $pitch} { error "pin table: $count pins do not fit on the $edge edge" }
        set y [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]
        set slot 0
        foreach name $names {
            if {[dict exists $placed $name]} { error "pin table: $name is listed twice" }
            set x [expr {$first + round(($slot + 0.5) * $step)}]
            set x [expr {$offset + (($x - $offset) / $pitch) * $pitch}]
            place_pin -pin_name $name -layer $layer_name \
                -location [list [microns $x] [microns $y]] \
                -pin_size [list [microns $width] [microns $depth]] \
                -force_to_die_boundary
            dict set placed $name $edge
            incr slot
        }
    }

    foreach bterm [[block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![dict exists $placed [$bterm getName]]} {
            error "pin table: [$bterm getName] has no place"
        }
    }
    return $placed
}
