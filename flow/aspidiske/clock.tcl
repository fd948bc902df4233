# ----------------------------------------------------------------------
# clock.tcl  Top-level clock trees, skew schedule and repair
# ----------------------------------------------------------------------

source $flow_dir/aspidiske/schedule.tcl

set_wire_rc -clock -layer $clock_wire_layer

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# ----------------------------------------------------------------------
# Memory clock gates off the tree
# ----------------------------------------------------------------------
# Every memory clock pin hangs on a clock gate of its own. The tree
# builder would put the gates on a macro tree of their own, clocked well
# before the registers around them, so each gate's clock pin is taken
# off here and gets a branch of its own once the tree stands, with the
# skew buffers between the gate and the memory. The partitions stay on
# for the builder, which balances them by the clock tree delay in their
# timing views.

# Clock port behind a net, through buffers only
proc tree_port_net {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [tree_port_net [[[$iterm getInst] findITerm A] getNet]]
        }
    }
    return ""
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Gate name -> {clock pin, clock port, memory clock pins}
set memory_gates {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq $partition} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set port [clock_port $iterm]
        if {$port ni $clock_ports} continue
        set name [$inst getName]/[[$iterm getMTerm] getName]
        set gate [net_driver [$iterm getNet]]
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
            fail "$name is not clocked through a gate"
        }
        set gate_clock [$gate findITerm CLK]
        if {[tree_port_net [$gate_clock getNet]] ne $port} { fail "the gate of $name is clocked through another gate" }
        if {[dict exists $memory_gates [$gate getName]]} {
            dict with memory_gates [$gate getName] { lappend pins $iterm }
        } else {
            dict set memory_gates [$gate getName] [dict create clock $gate_clock port $port pins [list $iterm]]
        }
    }
}
dict for {gate entry} $memory_gates {
    [dict get $entry clock] disconnect
}
puts "clock: [dict size $memory_gates] memory clock gates off the tree"

# Placed by their enables, the bank gates stood up to 200 um from the
# bank's clock pin, whose branch then landed over 100 ps late. Each gate
# moves beside its memory's clock pin, outside the halo, and the enable
# net takes the distance.
proc place_beside {inst iterm} {
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found x y
    set keep [dbu [expr {$::macro_halo + 1.0}]]
    set master [$inst getMaster]
    set distances [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
        [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    switch [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]] {
        0 { set x [expr {[$box xMin] - $keep - [$master getWidth]}] }
        1 { set x [expr {[$box xMax] + $keep}] }
        2 { set y [expr {[$box yMin] - $keep - [$master getHeight]}] }
        3 { set y [expr {[$box yMax] + $keep}] }
    }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
}

dict for {gate entry} $memory_gates {
    place_beside [[block] findInst $gate] [lindex [dict get $entry pins] 0]
}
detailed_placement

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------

clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -max_skew $clock_max_skew

# ----------------------------------------------------------------------
# Memory clock gates onto the register tree
# ----------------------------------------------------------------------
# Each gate first joins the nearest leaf net of its clock, which gives
# its branch buffer below a net to be inserted on.

# Clock port behind a tree buffer, through buffers only. Empty for a
# buffer behind a clock gate.
proc tree_port {inst} {
    while {[string match BUF* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm A] getNet]
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set inst ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
        }
        if {$inst eq ""} { return "" }
    }
    return ""
}

# Nets of one clock driven by a tree buffer, as {net driver} pairs. With
# leaves set, only those that reach registers.
proc tree_nets {port leaves} {
    set found {}
    foreach net [[block] getNets] {
        set driver ""
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[is_register [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr sinks
            }
        }
        if {$driver eq "" || ($leaves && $sinks == 0)} continue
        if {[tree_port [$driver getInst]] ne $port} continue
        lappend found [list $net $driver]
    }
    return $found
}

proc distance {iterm inst} {
    lassign [$iterm getAvgXY] found x y
    lassign [$inst getLocation] inst_x inst_y
    return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

set gate_ports [lsort -unique [lmap entry [dict values $memory_gates] { dict get $entry port }]]
foreach port $gate_ports {
    set leaves [tree_nets $port 1]
    dict for {gate entry} $memory_gates {
        if {[dict get $entry port] ne $port} continue
        set iterm [dict get $entry clock]
        set best ""
        foreach leaf $leaves {
            lassign $leaf net driver
            set length [distance $iterm [$driver getInst]]
            if {$best eq "" || $length < $best_length} {
                set best $net
                set best_length $length
            }
        }
        if {$best eq ""} { fail "no leaf net of $port for $gate" }
        $iterm connect $best
        puts [format "clock: %s on %s, %.1f um from its driver" $gate [$best getName] [microns $best_length]]
    }
}

# ----------------------------------------------------------------------
# Memory branches and skew schedule
# ----------------------------------------------------------------------
# Each memory gets a buffer of its own, fed from the tree net that
# brings it nearest its target: its group's offset, or the mean arrival
# of the registers. Hung on leaf nets alone, five memories shared one
# BUFx4 leaf over 58 um of wire, with 842 ps of slew at their pins.
# Offsets are set on nominal arrivals at SS, as they are measured, so
# the derates are lifted until the constraints are read again.

estimate_parasitics -placement
unset_timing_derate

proc odb_inst {inst} {
    return [[block] findInst [get_full_name $inst]]
}

# Mean arrival of the unscheduled sinks of core_clk, flat: the top's own
# sinks, and the registers of each partition at its pin arrival plus
# the delay of its own tree.
set plain_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $partition} continue
    if {[schedule_group [get_full_name $pin]] ne ""} continue
    lappend plain_pins $pin
}
set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == $partition"] -filter "name == core_clk"]

proc plain_mean {} {
    if {$::partition_align} { return [top_mean] }
    set total 0.0
    foreach pin $::plain_pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    foreach pin $::partition_pins {
        set arrival [expr {[get_property $pin arrival_max_rise] + $::partition_clock_delay}]
        set total [expr {$total + $::partition_clock_sinks * $arrival}]
    }
    return [expr {$total / ([llength $::plain_pins] + $::partition_clock_sinks * [llength $::partition_pins])}]
}

# Mean arrival of the top's own unscheduled sinks
proc top_mean {} {
    set times [lmap pin $::plain_pins { get_property $pin arrival_max_rise }]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc unit_offset {pins} {
    set times [lmap pin $pins { get_property $pin arrival_max_rise }]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [plain_mean]}]
}

proc measured_offset {pins} {
    estimate_parasitics -placement
    return [unit_offset $pins]
}

proc skew_buffer {label pins cell} {
    return [insert_buffer -buffer_cell $cell -load_pins $pins -load_pins_on_diff_nets \
        -buffer_name skew_$label -net_name skew_$label]
}

# The last buffer of a unit takes the size that brings the unit nearest
# its target.
proc tune_buffer {buffer pins target {cells {}}} {
    if {![llength $cells]} { set cells $::skew_cells }
    set best_error ""
    foreach cell $cells {
        replace_cell $buffer $cell
        set error [expr {abs([measured_offset $pins] - $target)}]
        if {$best_error eq "" || $error < $best_error} {
            set best_error $error
            set best_cell $cell
        }
    }
    replace_cell $buffer $best_cell
    return [measured_offset $pins]
}

# The same over every size and flavour, but kept among those with
# others on either side, so that the trim can move the unit both ways.
proc tune_with_reserve {buffer pins target cells reserve} {
    set offsets {}
    foreach cell $cells {
        replace_cell $buffer $cell
        lappend offsets [list $cell [measured_offset $pins]]
    }
    set best_error ""
    foreach entry [lrange [lsort -real -index 1 $offsets] $reserve end-$reserve] {
        lassign $entry cell offset
        set error [expr {abs($offset - $target)}]
        if {$best_error eq "" || $error < $best_error} {
            set best_error $error
            set best_cell $cell
        }
    }
    replace_cell $buffer $best_cell
    return [measured_offset $pins]
}

# A buffer of the unit's own, fed from a tree net within reach, in
# front of the feed pins (a memory's gate) or else the unit's pins. Each
# trial takes the untried net that the last measured branch delay says
# is nearest the target, and the best trial is kept. An early landing
# scores better than a late one, because delay can still be added.
proc branch_unit {label pins target {feed {}}} {
    if {![llength $feed]} { set feed $pins }
    set buffer [skew_buffer $label $feed [lindex $::skew_cells end]]
    set input [[odb_inst $buffer] findITerm A]
    set mean [plain_mean]
    set candidates {}
    foreach entry $::core_tree_nets {
        lassign $entry net driver
        set length [microns [distance $input [$driver getInst]]]
        if {$length > $::skew_branch_reach} continue
        set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
        lappend candidates [list $net [expr {$arrival - $mean}]]
    }
    set estimate $::skew_branch_estimate
    set best_net [$input getNet]
    set best_score ""
    for {set trial 0} {$trial < $::skew_branch_trials && [llength $candidates]} {incr trial} {
        set order [lsort -real -index 1 [lmap candidate $candidates {
            list [lindex $candidate 0] [expr {abs([lindex $candidate 1] + $estimate - $target)}] [lindex $candidate 1]
        }]]
        lassign [lindex $order 0] net score start
        set candidates [lmap candidate $candidates { expr {[lindex $candidate 0] eq $net ? [continue] : $candidate} }]
        $input disconnect
        $input connect $net
        set offset [measured_offset $pins]
        set estimate [expr {$offset - $start}]
        set score [expr {$offset <= $target ? $target - $offset : 3.0 * ($offset - $target)}]
        if {$best_score eq "" || $score < $best_score} {
            set best_score $score
            set best_net $net
        }
    }
    $input disconnect
    $input connect $best_net
    return $buffer
}

# A chain of slow buffers in front of the unit's pins, while it is
# early
proc delay_unit {label pins target buffer} {
    set offset [measured_offset $pins]
    while {$offset < $target - 5.0 && [incr count] <= $::skew_chain_limit} {
        set buffer [skew_buffer $label $pins [lindex $::skew_cells 0]]
        set offset [measured_offset $pins]
    }
    return $buffer
}

# Units: each memory gate with the memory pins behind it, and each
# scheduled register group as one cluster. A gate's branch feeds its
# clock pin, and its skew buffers go between it and the memory.
set unit_pins {}
set unit_label {}
set unit_feed {}
foreach cell [get_cells -filter "ref_name =~ ICG*"] {
    set gate [[odb_inst $cell] getName]
    if {![dict exists $memory_gates $gate]} continue
    if {[dict get $memory_gates $gate port] ne "core_clk"} continue
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set pins [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    if {[llength $pins] != [llength [dict get $memory_gates $gate pins]]} { fail "gate $gate drives more than its memory pins" }
    set group [schedule_group [get_full_name [lindex $pins 0]]]
    dict set unit_pins $gate $pins
    dict set unit_feed $gate [get_pins -of_objects $cell -filter "name == CLK"]
    dict set unit_label $gate [expr {$group eq "" ? "memory" : $group}]
}
if {[dict size $unit_pins] != [llength [lsearch -all [lmap entry [dict values $memory_gates] { dict get $entry port }] core_clk]]} {
    fail "[dict size $unit_pins] memory gates found by the timer, [dict size $memory_gates] in the database"
}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [[odb_inst $cell] getMaster]
    if {[$master getName] eq $partition || [$master isBlock]} continue
    set group [schedule_group [get_full_name $pin]]
    if {$group eq ""} continue
    dict lappend unit_pins $group $pin
    dict set unit_label $group $group
}
foreach entry $skew_schedule {
    set group [lindex $entry 0]
    if {$group ni [dict values $unit_label]} { fail "skew group $group matches no clock pin" }
}

set core_tree_nets [tree_nets core_clk 0]
set schedule_lines [list [format "%-12s %-56s %9s %9s %9s" group unit before_ps target_ps placed_ps]]

# The partitions' registers sit behind their own trees. Each partition
# clock pin gets a branch of its own that reaches it at the mean arrival
# less that tree's delay, so that the partition registers are balanced
# with the top's and the flat mean stays where the schedule is set.
# The partitions weigh 70% of the flat mean, so aimed at it they can sit
# early against the top's own registers and still read on target. With
# partition_align set, each is aimed at the top's own sinks instead.
set top_shift [expr {$partition_align ? [top_mean] - [plain_mean] : 0.0}]
foreach cell [get_cells -filter "ref_name == $partition"] {
    set pins [get_pins -of_objects $cell -filter "name == core_clk"]
    set target [expr {-$partition_clock_delay + $top_shift}]
    set before [unit_offset $pins]

    # Every partition pin gets a buffer of its own, which the trim stage
    # resizes once the top is routed, since a pin on a shared leaf could
    # not be moved without the leaf's other sinks. A tap buffer on a tree
    # net, beside that net's load nearest the partition, feeds it over a
    # net of its own, so that the tree carries no long branch and the
    # trim routes no tree net again: branches hung straight on nets high
    # in the tree made the whole tree 12 to 55 ps later. The tree nets
    # with a load within the tap reach are tried with the largest skew
    # buffer,
    # and the three that land nearest the aim are tuned over every trim
    # size, keeping trim sizes on either side. The routed pins read later
    # than placed, and the trim can slow a buffer more easily than speed
    # it up, so each is aimed early by twice the trim window.
    set aim [expr {$target - 2.0 * $trim_window}]
    set buffer [skew_buffer partition $pins [lindex $::skew_cells end]]
    set tap [odb_inst [skew_buffer partition_tap [get_pins [get_full_name $buffer]/A] $clock_root_buffer]]
    set input [$tap findITerm A]
    set feeds {}
    foreach entry $core_tree_nets {
        set net [lindex $entry 0]
        set nearest ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getInst] eq $tap} continue
            set length [distance $iterm [odb_inst $buffer]]
            if {$nearest eq "" || $length < $nearest_length} {
                set nearest [$iterm getInst]
                set nearest_length $length
            }
        }
        if {$nearest eq "" || [microns $nearest_length] > $partition_tap_reach} continue
        $tap setLocation {*}[$nearest getLocation]
        $input disconnect
        $input connect $net
        lappend feeds [list $net $nearest [expr {abs([measured_offset $pins] - $aim)}]]
    }
    if {![llength $feeds]} { fail "no tree net within reach of [get_full_name $cell]" }
    set best_error ""
    foreach feed [lrange [lsort -real -index 2 $feeds] 0 2] {
        lassign $feed net nearest
        $tap setLocation {*}[$nearest getLocation]
        $input disconnect
        $input connect $net
        set error [expr {abs([tune_with_reserve $buffer $pins $aim $trim_cells $trim_reserve] - $aim)}]
        if {$best_error eq "" || $error < $best_error} {
            set best_error $error
            set best_feed $feed
            set best_cell [get_property [get_cells [get_full_name $buffer]] ref_name]
        }
    }
    lassign $best_feed net nearest
    $tap setLocation {*}[$nearest getLocation]
    $input disconnect
    $input connect $net
    replace_cell $buffer $best_cell
    set after [measured_offset $pins]
    lappend schedule_lines [format "%-12s %-56s %9.1f %9.1f %9.1f" partition [get_full_name $cell] $before $target $after]
}

dict for {unit pins} $unit_pins {
    set label [dict get $unit_label $unit]
    set target 0.0
    foreach entry $skew_schedule {
        if {[lindex $entry 0] eq $label} { set target [lindex $entry 1] }
    }
    set before [unit_offset $pins]
    set buffer ""
    if {[dict exists $unit_feed $unit]} {
        # An ICGx1 alone takes about 190 ps at SS into a macro clock pin,
        # so a buffer after the gate drives the memory.
        set buffer [skew_buffer $label $pins [lindex $::skew_cells end]]
        [odb_inst $buffer] setLocation {*}[[[block] findInst $unit] getLocation]
        branch_unit $label $pins $target [dict get $unit_feed $unit]
    } elseif {$target < $before} {
        set buffer [branch_unit $label $pins $target]
    }
    set buffer [delay_unit $label $pins $target $buffer]
    set after [expr {$buffer eq "" ? $before : [tune_buffer $buffer $pins $target]}]
    lappend schedule_lines [format "%-12s %-56s %9.1f %9.1f %9.1f" $label $unit $before $target $after]
}

set_dont_touch [get_cells skew_*]
set_dont_touch [get_nets skew_*]
write_report $folder/schedule_placed.rpt [join $schedule_lines "\n"]
puts [join $schedule_lines "\n"]

# ----------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_report $folder/scan_chains.rpt [join [restitch_scan_chains $scan_chains $scan_leaf_band] "\n"]

# ----------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------
# From here on the stage times on global routes, as the routing stage
# will.

detailed_placement
read_tree_constraints $sdc route_for_timing
report_clock_trees $folder/tree_before_repair.rpt

# ----------------------------------------------------------------------
# Slack around the sink groups
# ----------------------------------------------------------------------
# Worst setup slack into and out of each scheduled or candidate group,
# and the same for hold, before repair. A late offset adds its value to
# the slack into a group and takes it from the slack out.

proc group_cells {patterns} {
    set cells {}
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend cells [get_cells -of_objects $pin] }
        }
    }
    return [lsort -unique $cells]
}

proc worst_pin_slack {cells direction property} {
    set worst ""
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell -filter "direction == $direction"] {
            if {[get_name $pin] in {CLK clk wclk rclk}} continue
            set slack [get_property $pin $property]
            if {$slack eq "" || $slack eq "INF"} continue
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

set slack_lines [list [format "%-12s %6s %10s %10s %10s %10s" group cells setup_in setup_out hold_in hold_out]]
foreach entry [concat $skew_schedule $skew_candidates] {
    lassign $entry group target patterns
    set cells [group_cells $patterns]
    lappend slack_lines [format "%-12s %6d %10s %10s %10s %10s" $group [llength $cells] \
        [worst_pin_slack $cells input slack_max] [worst_pin_slack $cells output slack_max] \
        [worst_pin_slack $cells input slack_min] [worst_pin_slack $cells output slack_min]]
}
write_report $folder/group_slack.rpt [join $slack_lines "\n"]
puts [join $slack_lines "\n"]

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin $hold_buffer_percent
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

check_placement -verbose

connect_supplies
check_constrained
check_macros $macro_halo
check_supply_pins
check_hold_share $hold_area_limit

report_schedule $folder/schedule.rpt
