# ----------------------------------------------------------------------
# schedule.tcl  Skew schedule lookup and measurement
# ----------------------------------------------------------------------

# A trial schedule can be given in place of the flow's own.
if {[info exists ::env(SKEW_SCHEDULE)]} {
    source $::env(SKEW_SCHEDULE)
} else {
    source $flow_dir/aspidiske/skew_schedule.tcl
}

proc schedule_group {name} {
    foreach entry $::skew_schedule {
        lassign $entry group target patterns
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return $group }
        }
    }
    return ""
}

# Offset of each group from the mean of the unscheduled core_clk sinks,
# with the spread of the top's unscheduled sinks. Arrivals are nominal at
# SS, derates lifted, as the trim, the own target check and the skew
# schedule document read them. The mean is taken flat, with each
# partition's registers at its pin arrival plus its own tree's delay.
proc report_schedule {file} {
    set plain {}
    set groups {}
    set partitions {}
    unset_timing_derate
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set time [get_property $pin arrival_max_rise]
        if {$time eq "" || $time eq "INF"} continue
        set name [get_full_name $pin]
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $::partition} {
            if {[string match */core_clk $name]} { lappend partitions [list $name $time] }
            continue
        }
        set group [schedule_group $name]
        if {$group eq ""} {
            lappend plain $time
        } else {
            dict lappend groups $group $time
        }
    }

    # derates back for the timing that follows
    read_constraints $::sdc
    set_propagated_clock [all_clocks]

    set times [lsort -real $plain]
    set total [tcl::mathop::+ {*}$times]
    foreach entry $partitions {
        set total [expr {$total + $::partition_clock_sinks * ([lindex $entry 1] + $::partition_clock_delay)}]
    }
    set mean [expr {$total / ([llength $times] + $::partition_clock_sinks * [llength $partitions])}]
    set lines [list [format "%-14s %6s %9s %9s %9s %9s" group sinks target_ps offset_ps error_ps spread_ps]]
    lappend lines [format "%-14s %6d %9s %9.1f %9s %9.1f" unscheduled [llength $times] "" 0.0 "" \
        [expr {[lindex $times end] - [lindex $times 0]}]]
    foreach entry $::skew_schedule {
        lassign $entry group target
        if {![dict exists $groups $group]} {
            lappend lines [format "%-14s %6d %9.1f %9s" $group 0 $target none]
            continue
        }
        set values [lsort -real [dict get $groups $group]]
        set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $mean}]
        lappend lines [format "%-14s %6d %9.1f %9.1f %9.1f %9.1f" $group [llength $values] $target $offset \
            [expr {$offset - $target}] [expr {[lindex $values end] - [lindex $values 0]}]]
    }
    lappend lines "" [format "flat unscheduled mean %.1f ps, top sinks from %.1f to %.1f ps" $mean [lindex $times 0] [lindex $times end]]
    foreach entry $partitions {
        lassign $entry name time
        lappend lines [format "partition pin %-24s %.1f ps, its registers about %.1f ps" $name $time \
            [expr {$time + $::partition_clock_delay}]]
    }
    write_report $file [join $lines "\n"]
    puts [join $lines "\n"]
}
