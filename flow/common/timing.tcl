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
