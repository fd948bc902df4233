# ----------------------------------------------------------------------
# place.tcl  Tool port global and detailed placement
# ----------------------------------------------------------------------

if {$stage eq "global"} {

    # ------------------------------------------------------------------
    # Global placement
    # ------------------------------------------------------------------

    # The timing-driven passes keep their buffering only below this
    # overflow. At the 1.2 GHz clock they kept 136 um2 (+4.5%, 964 more
    # inverters than release 2.1) and took the partition over its
    # utilization band, so their repair stays virtual and the later stages
    # repair what fails.
    global_placement -timing_driven -density $place_density \
        -keep_resize_below_overflow $place_keep_resize_overflow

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
    # logic. Clock gate enables, valid inputs and tx_tvalid, which is
    # gated by the raw tool reset, lacked one.
    buffer_ports -inputs -outputs
    estimate_parasitics -placement
    repair_design
    detailed_placement
    optimize_mirroring
    check_placement -verbose

    connect_supplies
    check_constrained
    check_macros $macro_halo
    check_supply_pins
}
