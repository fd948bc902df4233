# ----------------------------------------------------------------------
# floorplan.tcl  Top outline, macros, partitions, taps, grid and pins
# ----------------------------------------------------------------------

proc instances_of {master_name} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
    }
    return [lmap item [lsort -dictionary -index 0 $found] { lindex $item 1 }]
}

# Offset of a macro's first signal pin from the track grid of its layer,
# across the layer's direction, in database units.
proc track_error {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        set grid [[block] findTrackGrid $layer]
        set box [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set lines [$grid getGridY]
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
            set lines [$grid getGridX]
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        set step [expr {[lindex $lines 1] - [lindex $lines 0]}]
        return [expr {($centre - [lindex $lines 0]) % $step}]
    }
    return 0
}

# Lower-left corner in microns; the status keeps the placer off it.
proc place_fixed {inst x y orient} {
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}

proc gcd {a b} {
    while {$b} { lassign [list $b [expr {$a % $b}]] a b }
    return $a
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

proc make_floorplan {sites rows} {
    set x1 [expr {$::core_margin + $sites * $::site_width}]
    set y1 [expr {$::core_margin + $rows * $::row_height}]
    initialize_floorplan -site $::site \
        -die_area [list 0 0 [expr {$x1 + $::core_margin}] [expr {$y1 + $::core_margin}]] \
        -core_area [list $::core_margin $::core_margin $x1 $y1]
    source $::tracks_script
}

# ----------------------------------------------------------------------
# Outline from the synthesized area
# ----------------------------------------------------------------------
# Cells with their scan flops, macros, partition footprints and taps at
# the target utilization, in a 2.5:1 core.

set cell_area      0.0
set macro_area     0.0
set partition_area 0.0
set flops          0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] eq $partition} {
        set partition_area [expr {$partition_area + $area}]
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match DFFHQN* [$master getName]]} { incr flops }
}
set scan_area [expr {$flops * $scan_area_step}]

set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [expr {[microns [$tap_master getWidth]] * $row_height}]
set core_needed [expr {($cell_area + $scan_area + $macro_area + $partition_area) * 100.0 / $utilization}]
set core_height [expr {sqrt($core_needed / $aspect)}]
set tap_total [expr {ceil($core_height / $row_height) * (2 + ceil($aspect * $core_height / $tap_distance)) * $tap_area}]
set core_needed [expr {$core_needed + $tap_total * 100.0 / $utilization}]
set core_height [expr {sqrt($core_needed / $aspect)}]

set rows  [expr {int(round($core_height / $row_height))}]
set sites [expr {int(round($core_needed / ($rows * $row_height) / $site_width))}]

puts [format "outline: cells %.1f um2, scan %.1f um2 (%d flops), macros %.1f um2, partitions %.1f um2, taps %.1f um2" \
    $cell_area $scan_area $flops $macro_area $partition_area $tap_total]

# ----------------------------------------------------------------------
# Outline on the track grid
# ----------------------------------------------------------------------
# The first outline only gives the track grid. The final one is a few
# rows and sites larger, so that a bank flush with the north edge and a
# partition flush with the east edge both have their pins on tracks.

if {[info exists core_grid]} {
    lassign $core_grid sites rows
}
make_floorplan $sites $rows

set banks      [instances_of $bank_master]
set partitions [instances_of $partition]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set part_width  [microns [[[lindex $partitions 0] getMaster] getWidth]]

set probe [lindex $banks 0]
for {set extra 0} {$extra < 16} {incr extra} {
    set top [expr {$core_margin + ($rows + $extra) * $row_height}]
    place_fixed $probe 0 [expr {$core_margin + [snap_down [expr {$top - $bank_height - $core_margin}] $row_height]}] MX
    if {[track_error $probe] == 0} break
}
incr rows $extra

set probe [lindex $partitions 0]
for {set extra 0} {$extra < 16} {incr extra} {
    set right [expr {$core_margin + ($sites + $extra) * $site_width}]
    place_fixed $probe [expr {$right - $part_width}] $core_margin R0
    if {[track_error $probe] == 0} break
}
incr sites $extra

make_floorplan $sites $rows
set_routing_layers -signal $signal_layers -clock $clock_layers

set core [[block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set centre  [expr {($core_x0 + $core_x1) / 2}]
puts [format "outline: core %.3f x %.3f um (%d rows), die %.3f x %.3f um" \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $rows \
    [microns [[[block] getDieArea] dx]] [microns [[[block] getDieArea] dy]]]

# ----------------------------------------------------------------------
# South band: partitions
# ----------------------------------------------------------------------
# Partitions 0 and 1 flush with the west edge, 2 and 3 with the east
# edge, each pair with a channel that the halos fill. The ingress region
# takes the stretch between partitions 1 and 2.

set part_height [microns [[[lindex $partitions 0] getMaster] getHeight]]

# The channel in each pair grows from its least width by whole sites
# until the second partition's pins are on the M5 tracks too.
set probe [lindex $partitions 1]
set channel_sites [expr {int(ceil($partition_channel / $site_width - 1e-6))}]
for {set extra 0} {$extra < 16} {incr extra} {
    set channel [expr {($channel_sites + $extra) * $site_width}]
    place_fixed $probe [expr {$core_x0 + $part_width + $channel}] $core_y0 R0
    if {[track_error $probe] == 0} break
}
set partition_channel $channel
puts [format "partition: channel %.3f um" $partition_channel]

set part_x [list \
    $core_x0 \
    [expr {$core_x0 + $part_width + $partition_channel}] \
    [expr {$core_x1 - 2 * $part_width - $partition_channel}] \
    [expr {$core_x1 - $part_width}]]
foreach inst $partitions x $part_x {
    place_fixed $inst $x $core_y0 R0
    if {[track_error $inst] != 0} { error "floorplan: pins of [$inst getName] are off the M5 tracks" }
    puts [format "partition: %s at %.3f %.3f R0" [$inst getName] $x $core_y0]
}

# ----------------------------------------------------------------------
# North band: banks
# ----------------------------------------------------------------------
# Four pairs, flush with the north edge, spread from the west edge to
# the east edge. The west bank of a pair is R180 and the east bank MX, so
# both have their pins on the channel side, address and control pins at
# the south end, towards the linked-list manager.

set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set pair_width [expr {2 * $bank_width + $bank_channel}]
set pair_count [expr {[llength $banks] / 2}]
set pair_gap   [expr {($core_x1 - $core_x0 - $pair_count * $pair_width) / ($pair_count - 1)}]
set bank_y     [expr {$core_y0 + [snap_down [expr {$core_y1 - $bank_height - $core_y0}] $row_height]}]

for {set pair 0} {$pair < $pair_count} {incr pair} {
    set west [lindex $banks [expr {2 * $pair}]]
    set east [lindex $banks [expr {2 * $pair + 1}]]
    set x [expr {$core_x0 + $pair * ($pair_width + $pair_gap)}]
    set x_west [expr {$core_x0 + [snap_down [expr {$x - $core_x0}] $site_width]}]
    set x_east [expr {$core_x0 + [snap_down [expr {$x + $pair_width - $bank_width - $core_x0}] $site_width]}]
    place_fixed $west $x_west $bank_y R180
    place_fixed $east $x_east $bank_y MX
    foreach inst [list $west $east] {
        if {[track_error $inst] != 0} { error "floorplan: pins of [$inst getName] are off the M4 tracks" }
        puts [format "bank: %s at %.3f %.3f %s" [$inst getName] [microns [[$inst getBBox] xMin]] $bank_y [$inst getOrient]]
    }
}

# ----------------------------------------------------------------------
# Middle band: link and free-list macros
# ----------------------------------------------------------------------
# One row of facing pairs at the centre, free lists in the middle and
# link macros on either side: MY on the west with its pins east, R0 on
# the east with its pins west. Neighbouring pairs abut back to back.

set links [instances_of [lindex $list_masters 0]]
set frees [instances_of [lindex $list_masters 1]]
set half  [expr {[llength $links] / 2}]
set list_order [concat [lrange $links 0 [expr {$half - 1}]] $frees [lrange $links $half end]]

# Pairs repeat on the common grid of sites and M5 tracks, and the first
# pair is shifted by whole sites until an M5 track lies 12 nm west of
# the R0 macro's pin edge. On the site grid alone every second pair had
# its pin edge 12 nm short of a track instead, and the router's M4
# patches on those pins ran into the macro's own supply bars (551
# markers on links 3 and 7).
set m5_lines   [[[block] findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set m5_pitch   [microns [expr {[lindex $m5_lines 1] - [lindex $m5_lines 0]}]]
set list_grid  [microns [expr {[dbu $site_width] * [dbu $m5_pitch] / [gcd [dbu $site_width] [dbu $m5_pitch]]}]]

set list_width [microns [[[lindex $links 0] getMaster] getWidth]]
set east_offset [expr {ceil(($list_width + $list_channel) / $site_width) * $site_width}]
set list_pair  [expr {ceil(($east_offset + $list_width) / $list_grid) * $list_grid}]
set list_count [expr {[llength $list_order] / 2}]
set band_y0    [expr {$core_y0 + $part_height}]
set band_y1    $bank_y
set list_height [microns [[[lindex $links 0] getMaster] getHeight]]
set list_y [expr {$core_y0 + [snap_down [expr {($band_y0 + $band_y1 - $list_height) / 2 - $core_y0}] $row_height]}]
set list_x [expr {$core_x0 + [snap_down [expr {$centre - $list_count * $list_pair / 2 - $core_x0}] $site_width]}]
for {set shift 0} {$shift < [dbu $list_grid] / [dbu $site_width]} {incr shift} {
    set edge [dbu [expr {$list_x + $east_offset}]]
    if {($edge - [lindex $m5_lines 0]) % [dbu $m5_pitch] == [dbu 0.012]} break
    set list_x [expr {$list_x - $site_width}]
}

for {set pair 0} {$pair < $list_count} {incr pair} {
    set west [lindex $list_order [expr {2 * $pair}]]
    set east [lindex $list_order [expr {2 * $pair + 1}]]
    set x_west [expr {$list_x + $pair * $list_pair}]
    set x_east [expr {$x_west + $east_offset}]
    foreach inst [list $west $east] x [list $x_west $x_east] orient {MY R0} {
        for {set row 0} {$row < 16} {incr row} {
            set y [expr {$list_y - $row * $row_height}]
            place_fixed $inst $x $y $orient
            if {[track_error $inst] == 0} break
        }
        if {[track_error $inst] != 0} { error "floorplan: pins of [$inst getName] are off the M4 tracks" }
        puts [format "list macro: %s at %.3f %.3f %s" [$inst getName] $x $y $orient]
    }
}

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

swap_scan_flops

# ----------------------------------------------------------------------
# Taps and rows around the macros
# ----------------------------------------------------------------------

tapcell -distance $tap_distance \
    -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

check_macros $macro_halo
check_macro_pins

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] pdn.tcl]
check_supply_pins

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set pin_width [microns [[[ord::get_db_tech] findLayer $pin_layer] getWidth]]
set pin_size  [list $pin_width [expr {4 * $pin_width}]]
set placed    {}

proc place_edge_pin {name x edge} {
    if {[dict exists $::placed $name]} { error "pin table: $name is listed twice" }
    set die [[block] getDieArea]
    set y [expr {$edge eq "north" ? [microns [$die yMax]] : [microns [$die yMin]]}]
    place_pin -pin_name $name -layer $::pin_layer -location [list $x $y] \
        -pin_size $::pin_size -force_to_die_boundary
    dict set ::placed $name $edge
}

# The partition pin on the south edge that a top-level port feeds
proc partition_pin {name} {
    set net [[[block] findBTerm $name] getNet]
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne $::partition} continue
        if {[[$iterm getBBox] yMin] == [[$inst getBBox] yMin]} { return $iterm }
    }
    return ""
}

# South: tool port pins under their partition pins, the rest spread in
# table order over the ingress stretch.
set south {}
foreach entry [dict get $pin_table south] {
    lappend south {*}[expand_pin_entry $entry]
}
set ingress {}
foreach name $south {
    set iterm [partition_pin $name]
    if {$iterm eq ""} {
        lappend ingress $name
        continue
    }
    set box [$iterm getBBox]
    place_edge_pin $name [microns [expr {([$box xMin] + [$box xMax]) / 2}]] south
}
set ingress_x0 [expr {[lindex $part_x 1] + $part_width + $macro_halo}]
set ingress_x1 [expr {[lindex $part_x 2] - $macro_halo}]
set step [expr {($ingress_x1 - $ingress_x0) / [llength $ingress]}]
set slot 0
foreach name $ingress {
    place_edge_pin $name [expr {$ingress_x0 + ($slot + 0.5) * $step}] south
    incr slot
}
puts [format "pins: %d south, %d of them ingress at a %.3f um pitch" [llength $south] [llength $ingress] $step]

# North: core_clk at the centre, the pins listed before it to the west
# and those after it to the east.
set north {}
foreach entry [dict get $pin_table north] {
    lappend north {*}[expand_pin_entry $entry]
}
set clock_slot [lsearch -exact $north core_clk]
set slot 0
foreach name $north {
    place_edge_pin $name [expr {$centre + ($slot - $clock_slot) * $north_pitch}] north
    incr slot
}
puts [format "pins: %d north, core_clk at %.3f um" [llength $north] $centre]

foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $placed [$bterm getName]]} {
        error "pin table: [$bterm getName] has no place"
    }
}

puts [format "utilization: %.1f%%" [utilization]]
