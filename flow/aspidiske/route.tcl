# ----------------------------------------------------------------------
# route.tcl  Top-level global and detailed routing
# ----------------------------------------------------------------------

source $flow_dir/aspidiske/schedule.tcl

lassign [split $signal_layers -] bottom_layer top_layer

if {$stage eq "groute"} {

    # ------------------------------------------------------------------
    # Global route
    # ------------------------------------------------------------------

    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -verbose -congestion_report_file $folder/congestion.rpt
    read_tree_constraints $sdc {estimate_parasitics -global_routing}
    file mkdir $folder/before_repair
    report_tree_timing $folder/before_repair
    report_schedule $folder/before_repair/schedule.rpt

    # ------------------------------------------------------------------
    # Repair on global routes
    # ------------------------------------------------------------------
    # The stages before time on global routes too, so only the paths that
    # fail here are repaired: resizing every cell for slack and area
    # changed 2,693 cells and cost 626 hold buffers.

    global_route -start_incremental

    # The functional constraints hold scan_mode low, and the timer gives
    # the static test nets behind it no slew, so electrical repair passed
    # an INVx1 on scan_mode that drove 126 um to a partition: sign-off
    # read 514 ps against 320. The repair sees those nets with scan_mode
    # free, and the pin is held low again after it.
    unset_case_analysis [get_ports scan_mode]
    repair_design
    set_case_analysis 0 [get_ports scan_mode]

    repair_timing -setup -setup_margin $setup_margin {*}[hook global_route_setup_options]
    repair_hold $hold_margin $hold_buffer_percent

    # Hold repair sizes its cells for delay alone, and can leave a weak one
    # on a long net to macro pins (HB1xp67 on three free-list write-data
    # pins read 363 ps of slew against 320). Electrical repair runs again
    # with the delay cells free, so that such a cell is sized up within its
    # own family and keeps most of its delay.
    set delay_cells [get_lib_cells [lmap cell $hold_delay_cells { string cat */ $cell }]]
    unset_dont_use $delay_cells
    unset_case_analysis [get_ports scan_mode]
    repair_design
    set_case_analysis 0 [get_ports scan_mode]
    set_dont_use $delay_cells

    detailed_placement
    global_route -end_incremental -congestion_report_file $folder/congestion_after_repair.rpt
    estimate_parasitics -global_routing
    report_schedule $folder/schedule.rpt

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
    hook after_detailed_route

    # ASAP7's technology LEF has no antenna rules, so this finds nothing
    # by construction. It runs to show that.
    check_antennas -report_file $folder/antenna.rpt

    connect_supplies
    check_supply_pins
    check_hold_share $hold_area_limit
    save_stage $folder $level

    extract_parasitics -for_timing -ext_model_file $rcx_rules
    write_spef $folder/$level.spef
    report_schedule $folder/schedule.rpt
}
