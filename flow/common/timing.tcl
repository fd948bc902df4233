# ----------------------------------------------------------------------
# timing.tcl  Placed timing reports at the slow corner
# ----------------------------------------------------------------------

proc write_report {file text} {
    set channel [open $file w]
    puts $channel $text
    close $channel
}

# Ideal clocks with the full uncertainty, wires estimated from placement.
proc report_placed_timing {folder} {
    estimate_parasitics -placement

    with_output_to_variable setup {report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1}
    with_output_to_variable hold {report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1}
    with_output_to_variable ends {report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end -digits 1}
    with_output_to_variable checks {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    write_report $folder/setup.rpt $setup
    write_report $folder/hold.rpt $hold
    write_report $folder/endpoints.rpt $ends
    write_report $folder/electrical.rpt $checks

    set lines {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        lappend lines [format "%-22s %s" "clock" $name]
    }
    lappend lines [format "%-22s %.1f" setup_wns_ps [worst_slack -max]]
    lappend lines [format "%-22s %.1f" setup_tns_ps [total_negative_slack -max]]
    lappend lines [format "%-22s %.1f" hold_wns_ps [worst_slack -min]]
    lappend lines [format "%-22s %.1f" hold_tns_ps [total_negative_slack -min]]
    lappend lines [format "%-22s %.1f" utilization_pct [utilization]]
    write_report $folder/summary.txt [join $lines "\n"]
    puts [join $lines "\n"]
}

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------

# Mean of early and late arrival at each register clock pin, per clock
# and corner, as sign-off measures it. Clock gates and macros are no
# sinks and are listed apart.
proc clock_arrivals {} {
    set found {}
    foreach pin [all_registers -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set kind [expr {[string match ICG* $master] ? "gate" : [string match fake* $master] ? "macro" : "register"}]
        foreach corner $::timing_corners {
            with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
            foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r (-?\d+\.\d+):(-?\d+\.\d+)} $text] {
                dict lappend found [list $clock $corner $kind] [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
            }
        }
    }
    return $found
}

# Insertion (mean and latest) and skew of each clock at each corner
proc report_clock_trees {file} {
    set lines [list [format "%-10s %-6s %-9s %6s %10s %8s %8s %8s" clock corner sinks count mean_ps min_ps max_ps skew_ps]]
    dict for {key entries} [clock_arrivals] {
        lassign $key clock corner kind
        set times [lsort -real [lmap entry $entries { lindex $entry 0 }]]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low [lindex $times 0]
        set high [lindex $times end]
        lappend lines [format "%-10s %-6s %-9s %6d %10.1f %8.1f %8.1f %8.1f" \
            $clock $corner $kind [llength $times] $mean $low $high [expr {$high - $low}]]
    }
    write_report $file [join $lines "\n"]
    puts [join $lines "\n"]
}

# ----------------------------------------------------------------------
# Cell shares
# ----------------------------------------------------------------------

# Standard-cell area and count without taps and fill, the area of the
# hold buffers that repair added, and the SLVT share of the cells.
proc cell_shares {} {
    set area 0.0
    set count 0
    set hold_area 0.0
    set hold_count 0
    set slvt 0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} continue
        set cell_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        set area [expr {$area + $cell_area}]
        incr count
        if {[string match *_SL $name]} { incr slvt }
        if {[regexp $::hold_buffer_pattern [$inst getName]]} {
            set hold_area [expr {$hold_area + $cell_area}]
            incr hold_count
        }
    }
    return [dict create cell_area_um2 $area cells $count hold_buffers $hold_count \
        hold_area_um2 $hold_area hold_pct [expr {100.0 * $hold_area / $area}] \
        slvt_pct [expr {100.0 * $slvt / $count}]]
}

# ----------------------------------------------------------------------
# Timing after the tree
# ----------------------------------------------------------------------

# Both corners with propagated clocks, on the parasitics that the stage
# has set.
proc report_tree_timing {folder} {
    with_output_to_variable setup {report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1}
    with_output_to_variable hold {report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1}
    with_output_to_variable ends {report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end -digits 1}
    with_output_to_variable checks {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    write_report $folder/setup.rpt $setup
    write_report $folder/hold.rpt $hold
    write_report $folder/endpoints.rpt $ends
    write_report $folder/electrical.rpt $checks

    set lines {}
    foreach corner $::timing_corners {
        lappend lines [format "%-22s %.1f" setup_wns_ps_$corner [worst_slack -max -corner $corner]]
        lappend lines [format "%-22s %.1f" setup_tns_ps_$corner [total_negative_slack -max -corner $corner]]
        lappend lines [format "%-22s %.1f" hold_wns_ps_$corner [worst_slack -min -corner $corner]]
        lappend lines [format "%-22s %.1f" hold_tns_ps_$corner [total_negative_slack -min -corner $corner]]
    }
    dict for {key entries} [clock_arrivals] {
        lassign $key clock corner kind
        if {$kind ne "register"} continue
        set times [lsort -real [lmap entry $entries { lindex $entry 0 }]]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        lappend lines [format "%-22s %.1f" insertion_ps_${clock}_$corner $mean]
        lappend lines [format "%-22s %.1f" latest_ps_${clock}_$corner [lindex $times end]]
        lappend lines [format "%-22s %.1f" skew_ps_${clock}_$corner [expr {[lindex $times end] - [lindex $times 0]}]]
    }
    dict for {name value} [cell_shares] {
        lappend lines [format "%-22s %s" $name [expr {[string is integer $value] ? $value : [format %.2f $value]}]]
    }
    lappend lines [format "%-22s %.1f" utilization_pct [utilization]]
    write_report $folder/summary.txt [join $lines "\n"]
    puts [join $lines "\n"]
}
