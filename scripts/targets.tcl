# ----------------------------------------------------------------------
# targets.tcl  Clock tree figures and result lines
# ----------------------------------------------------------------------

set ::check_failures 0

proc result {status item text} {
    if {$status ne "PASS"} { incr ::check_failures }
    puts [format "%s %-28s %s" $status $item $text]
}

proc limit_result {item value limit unit} {
    set status [expr {$value <= $limit ? "PASS" : "FAIL"}]
    result $status $item [format "%.1f %s (limit %.1f)" $value $unit $limit]
}

proc finish_checks {} {
    puts "checks failed: $::check_failures"
    if {$::check_failures} { exit 1 }
    exit 0
}

# Latest stage folder of a level that holds the named file.
proc latest_stage {build level file} {
    foreach stage {final route clock cts detail} {
        if {[file exists $build/$level/$stage/$file]} { return $stage }
    }
    return ""
}

# A clock whose port net still reaches more sinks than a leaf buffer
# would drive has no tree yet.
proc has_clock_tree {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return 0 }
    return [expr {[llength [[$bterm getNet] getITerms]] <= 64}]
}

# Nominal rising arrival at every register and macro clock pin of one
# clock. The SDC derates are taken off for this, because the targets
# are tree figures at SS and OCV is part of the slack checks. Pins of
# hardened partitions are left to the flat run.
proc clock_arrivals {clock {partitions {}}} {
    unset_timing_derate
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $partitions} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        dict set arrivals [get_full_name $pin] $arrival
    }
    return $arrivals
}

# Scheduled sink groups, as {group target_ps patterns} entries.
proc scheduled_group {name schedule} {
    foreach entry $schedule {
        lassign $entry group target patterns
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return $group }
        }
    }
    return ""
}

# Insertion and skew of one clock, with scheduled sinks left out of
# the skew and each scheduled group held to its target.
proc check_clock {clock insertion_limit skew_limit schedule {partitions {}}} {
    set arrivals [clock_arrivals $clock $partitions]
    if {![dict size $arrivals]} {
        puts "$clock: no sink at this level"
        return
    }
    set plain {}
    set groups {}
    dict for {name arrival} $arrivals {
        set group [scheduled_group $name $schedule]
        if {$group eq ""} {
            lappend plain $arrival
        } else {
            dict lappend groups $group $arrival
        }
    }
    set all [dict values $arrivals]
    set latest [tcl::mathfunc::max {*}$all]
    limit_result $clock/insertion $latest $insertion_limit "ps over [llength $all] sinks"
    if {![llength $plain]} {
        result FAIL $clock/skew "every sink is scheduled"
        return
    }
    set skew [expr {[tcl::mathfunc::max {*}$plain] - [tcl::mathfunc::min {*}$plain]}]
    limit_result $clock/skew $skew $skew_limit "ps over [llength $plain] unscheduled sinks"

    set mean [expr {[tcl::mathop::+ {*}$plain] / [llength $plain]}]
    foreach entry $schedule {
        lassign $entry group target
        if {![dict exists $groups $group]} {
            result FAIL $clock/offset/$group "no sink matches"
            continue
        }
        set values [dict get $groups $group]
        set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $mean}]
        set error [expr {abs($offset - $target)}]
        set status [expr {abs($offset) <= 150.0 && $error <= 15.0 ? "PASS" : "FAIL"}]
        result $status $clock/offset/$group [format "%.1f ps against target %.1f (within 15, at most 150)" $offset $target]
    }
}
