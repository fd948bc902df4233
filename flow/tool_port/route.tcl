# ----------------------------------------------------------------------
# route.tcl  Tool port global and detailed routing
# ----------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer

if {$stage eq "groute"} {

    # ------------------------------------------------------------------
    # Global route
    # ------------------------------------------------------------------

    set_global_routing_layer_adjustment $signal_layers $route_adjustment
    global_route -verbose -congestion_report_file $folder/congestion.rpt
    read_tree_constraints $sdc {estimate_parasitics -global_routing}
    file mkdir $folder/before_repair
    report_tree_timing $folder/before_repair

    # ------------------------------------------------------------------
    # Repair on global routes
    # ------------------------------------------------------------------

    global_route -start_incremental

    # The functional constraints hold scan_mode low, and the timer gives
    # the static test nets behind it no slew, so the electrical repair
    # judges them with the pin free, as at the top.
    unset_case_analysis [get_ports scan_mode]
    repair_design
    set_case_analysis 0 [get_ports scan_mode]

    # Only the paths that fail here are repaired, as at the top: sizing
    # every cell for slack and area at 833.3 ps grew the partition by 7 um2
    # and 0.3 points of hold cells, to the top of its utilization band.
    repair_timing -setup -setup_margin $setup_margin {*}[hook global_route_setup_options]
    repair_hold $hold_margin $hold_buffer_percent
    detailed_placement
    global_route -end_incremental -congestion_report_file $folder/congestion_after_repair.rpt
    estimate_parasitics -global_routing

    check_placement -verbose
    connect_supplies
    check_constrained
    check_supply_pins
    check_hold_share $hold_area_limit

} else {

    # ------------------------------------------------------------------
    # Detailed route
    # ------------------------------------------------------------------

    read_tree_constraints $sdc {estimate_parasitics -global_routing}
    detailed_route -output_drc $folder/drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

    # ASAP7's technology LEF has no antenna rules, so this finds nothing
    # by construction. It runs to show that.
    check_antennas -report_file $folder/antenna.rpt

    connect_supplies
    check_supply_pins
    check_hold_share $hold_area_limit
    save_stage $folder $level

    extract_parasitics -for_timing -ext_model_file $rcx_rules
}
