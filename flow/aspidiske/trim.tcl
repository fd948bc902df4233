# ----------------------------------------------------------------------
# trim.tcl  Clock trim of partitions and groups on the routed top
# ----------------------------------------------------------------------

source $flow_dir/aspidiske/schedule.tcl

set pass $::env(TRIM_PASS)
read_tree_constraints $sdc [list read_spef $previous.spef]

# ----------------------------------------------------------------------
# Offsets
# ----------------------------------------------------------------------
# Offsets count from the mean of the top's own unscheduled sinks. A
# partition's registers sit at its core_clk pin arrival plus the delay
# of its own tree. Arrivals are nominal at SS, derates lifted, as the
# clock stage set them and as the own target check and the skew
# schedule document read them. The mean of early and late arrival, which
# the schedule report gives, read the top's sinks 9.4 ps and the
# partition pins 2.8 ps earlier than that, so partitions trimmed on it
# sat 6 to 12 ps ahead of the top's own sinks read flat.

proc nominal_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} { fail "no core_clk arrival at [get_full_name $pin]" }
    return $arrival
}

# Derates back for timing and repair
proc timed_again {} {
    read_constraints $::sdc
    set_propagated_clock [all_clocks]
}

set plain_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $partition} continue
    if {[schedule_group [get_full_name $pin]] ne ""} continue
    lappend plain_pins $pin
}

proc top_mean {} {
    set times [lmap pin $::plain_pins { nominal_arrival $pin }]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc unit_offset {pins mean} {
    set total 0.0
    foreach pin $pins {
        set time [nominal_arrival $pin]
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $::partition} {
            set time [expr {$time + $::partition_clock_delay}]
        }
        set total [expr {$total + $time}]
    }
    return [expr {$total / [llength $pins] - $mean}]
}

# The skew buffer that drives a unit's pins and nothing else
proc unit_buffer {pins} {
    set net [get_nets -of_objects [lindex $pins 0]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $loads] != [llength $pins] || [llength $drivers] != 1} {
        fail "[get_full_name [lindex $pins 0]] has no skew buffer of its own"
    }
    set cell [get_cells -of_objects $drivers]
    if {![string match skew_* [get_full_name $cell]]} {
        fail "[get_full_name [lindex $pins 0]] is driven by [get_full_name $cell], not by a skew buffer"
    }
    return $cell
}

# Skew buffers in front of a unit's own buffer, through a memory's
# clock gate, up to the tree
proc unit_chain {buffer} {
    set chain [list $buffer]
    set cell $buffer
    for {set step 0} {$step < 16} {incr step} {
        set input [get_pins -of_objects $cell -filter "direction == input && name != ENA && name != SE"]
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
        if {$driver eq ""} break
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        if {[string match skew_* $name]} {
            set chain [linsert $chain 0 $cell]
        } elseif {![string match ICG* [get_property $cell ref_name]]} {
            break
        }
    }
    return $chain
}

# ----------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------
# Each partition pin, aimed at the top's mean, and the pins of each
# scheduled group by the skew buffer that drives them, aimed at the
# group's target

set units {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $partition"] -filter "name == core_clk"] {
    lappend units [list partition [get_full_name [get_cells -of_objects $pin]] [list $pin] 0.0]
}
set group_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set group [schedule_group [get_full_name $pin]]
    if {$group ne ""} { dict lappend group_pins $group $pin }
}
foreach entry $skew_schedule {
    lassign $entry group target
    if {![dict exists $group_pins $group]} { fail "no clock pin of group $group" }
    set by_net {}
    foreach pin [dict get $group_pins $group] {
        dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
    }
    dict for {net pins} $by_net {
        lappend units [list $group $net $pins $target]
    }
}

proc group_errors {mean} {
    set offsets {}
    foreach unit $::units {
        lassign $unit group label pins target
        if {$group ne "partition"} { dict lappend offsets $group [unit_offset $pins $mean] }
    }
    set errors {}
    foreach entry $::skew_schedule {
        lassign $entry group target
        set values [dict get $offsets $group]
        dict set errors $group [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $target}]
    }
    return $errors
}

unset_timing_derate
set mean [top_mean]
set errors [group_errors $mean]
set lines [list [format "pass %d, top's own sink mean %.1f ps at SS, partition tree %.1f ps" $pass $mean $partition_clock_delay] ""]
dict for {group error} $errors {
    lappend lines [format "group %-12s %+7.1f ps from its target" $group $error]
}
lappend lines "" [format "%-11s %-48s %-22s %-22s %9s %9s %9s" group unit buffer cell target_ps before_ps after_ps]

# ----------------------------------------------------------------------
# Skew buffer sizes
# ----------------------------------------------------------------------
# A partition outside the window tries every trim size for the tap that
# feeds its buffer and then for the buffer that drives its pin, on the
# routed parasitics, and keeps the nearest of each. The buffer's sizes
# lie up to 15 ps apart at the slow end, and the slowest can still leave
# a partition early, while the tap's sizes move it by about 45 ps in
# steps of a few ps. Each unit outside the window in a group outside the
# group window does the same for each skew buffer of its own, from the
# tree down: the buffer after a memory's clock gate drives one pin
# nearby and moved the free lists by 2 ps at most, so the branch in
# front of the gate is sized too. A size that leaves more than
# trim_slew_limit at the pins it drives is passed over. Other units stay
# as they are, so that the routed top changes no more than it must.

# Worst slew at the input pins that a cell drives
proc load_slew {cell} {
    set worst 0.0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew ne "INF" && $slew > $worst} { set worst $slew }
        }
    }
    return $worst
}

set locations {}
foreach inst [[block] getInsts] {
    dict set locations [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set changed {}
foreach unit $units {
    lassign $unit group label pins target
    set buffer [unit_buffer $pins]
    set before [unit_offset $pins $mean]
    set after $before
    set trim [expr {abs($before - $target) > $trim_window}]
    if {$group ne "partition" && abs([dict get $errors $group]) <= $trim_group_window} { set trim 0 }
    set chain [expr {$trim ? [unit_chain $buffer] : [list $buffer]}]
    foreach member $chain {
        set start_cell [get_property $member ref_name]
        set best_cell $start_cell
        if {$trim} {
            unset_dont_touch $member
            foreach cell $trim_cells {
                replace_cell $member $cell
                if {[load_slew $member] > $trim_slew_limit} continue
                set offset [unit_offset $pins $mean]
                if {abs($offset - $target) < abs($after - $target)} {
                    set after $offset
                    set best_cell $cell
                }
            }
            replace_cell $member $best_cell
            set_dont_touch $member
            if {$best_cell ne $start_cell} { lappend changed [get_full_name $member] }
        }
        lappend lines [format "%-11s %-48s %-22s %-22s %9.1f %9.1f %9.1f" $group $label \
            [get_full_name $member] $best_cell $target $before $after]
    }
}

# ----------------------------------------------------------------------
# Setup and hold after the trim
# ----------------------------------------------------------------------
# Both corners are timed again with the new sizes, on the shift paths
# too. A partition brought up to the top's sinks launches later, and at
# 833.3 ps its scan outputs to the die pins lost up to 20 ps, so the
# paths that fail are repaired, then hold where the trim broke it.

timed_again
set hold_before [worst_slack -min]
set setup_before [worst_slack -max]
set cells_before [llength [[block] getInsts]]
if {[llength $changed] || $hold_before < $hold_margin || $setup_before < $setup_margin} {
    global_route -start_incremental
    if {$setup_before < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin {*}[hook global_route_setup_options]
    }
    if {[worst_slack -min] < $hold_margin} {
        repair_hold $hold_margin $hold_buffer_percent
    }

    # Only new and resized cells move.
    set held {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {![dict exists $locations $name] || [lindex [dict get $locations $name] 2] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    # Wires of every net on a new, resized or moved cell are routed again.
    set nets {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[dict exists $locations $name] && [dict get $locations $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -output_drc $folder/drc-$pass.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    lappend lines "" [format "%d skew buffers resized, %d cells added, %d nets routed again; before it hold %+.1f ps, setup %+.1f ps" \
        [llength $changed] [expr {[llength [[block] getInsts]] - $cells_before}] [dict size $nets] $hold_before $setup_before]
} else {
    lappend lines "" [format "nothing to trim or repair; hold %+.1f ps, setup %+.1f ps" $hold_before $setup_before]
}

connect_supplies
check_supply_pins
check_hold_share $hold_area_limit
save_stage $folder $level

# ----------------------------------------------------------------------
# Routed reading
# ----------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $rcx_rules
write_spef $folder/$level.spef
unset_timing_derate
set mean [top_mean]
lappend lines "" [format "after pass %d, top's own sink mean %.1f ps" $pass $mean]
set outside 0
foreach unit $units {
    lassign $unit group label pins target
    if {$group ne "partition"} continue
    set offset [unit_offset $pins $mean]
    if {abs($offset) > $trim_window} { incr outside }
    lappend lines [format "partition %-12s %+7.1f ps" $label $offset]
}
dict for {group error} [group_errors $mean] {
    lappend lines [format "group %-16s %+7.1f ps from its target" $group $error]
}
lappend lines [format "partitions outside %.1f ps: %d" $trim_window $outside]
write_report $folder/trim-$pass.rpt [join $lines "\n"]
puts [join $lines "\n"]
timed_again
report_schedule $folder/schedule.rpt
