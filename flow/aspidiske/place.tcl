# ----------------------------------------------------------------------
# place.tcl  Top-level global and detailed placement
# ----------------------------------------------------------------------

if {$stage eq "global"} {

    # ------------------------------------------------------------------
    # Global placement
    # ------------------------------------------------------------------

    global_placement -timing_driven -density $place_density

    # Chains follow the placed flops. The detailed stage legalizes them.
    stitch_scan_chains $scan_chains $scan_band

    check_constrained
    check_macros $macro_halo
    connect_supplies
    check_supply_pins 0

} else {

    # ------------------------------------------------------------------
    # Repair and detailed placement
    # ------------------------------------------------------------------

    # Sign-off wants a buffer or pad between every switching port and
    # logic, and 363 ports met logic directly.
    buffer_ports -inputs -outputs

    # Repairs timed on placement estimates left the global-route stage
    # 61 ps short, and its setup repair then made paths fast that hold
    # repair padded again. They are timed on global routes instead.
    detailed_placement
    route_for_timing
    global_route -start_incremental
    repair_design
    repair_timing -setup
    detailed_placement
    global_route -end_incremental
    optimize_mirroring
    check_placement -verbose

    connect_supplies
    check_constrained
    check_macros $macro_halo
    check_supply_pins
}
