# ----------------------------------------------------------------------
# layout_hooks.tcl  Layout steps and options of laypnr alone
# ----------------------------------------------------------------------

# The tree builder takes each clock pin's set latency as skew to build,
# and then removes it.
proc hook_clock_tree_options {} {
    return {-latency_as_skew}
}

# Router markers left on the routed design, and wiring faults by metal
# alone, counted after fill. A wiring fault stops the stage, markers are
# left to sign-off.
proc hook_check_routing {} {
    detailed_route -check_only -output_drc $::folder/drc.rpt
    set channel [open $::folder/drc.rpt]
    set markers [regexp -all {violation type} [read $channel]]
    close $channel
    set faults [check_wiring]
    puts "routing: $markers markers, $faults wiring faults"
    if {$faults} { fail "$faults wiring faults" }
}

# The timer adds a delay where inputs of a cell switch together, and picks
# the cells by instance name: four copies of one partition read 27.6 to
# -11.4 ps on the same counter path. Sign-off's timer has no such delay,
# so flat timing runs without it.
proc hook_flat_timing_options {} {
    set_joint_inputs 0
}

# Setup repair at global route changes the cells of failing paths alone.
# Without the option it sizes every cell for slack and area.
proc hook_global_route_setup_options {} {
    return {-few_cells}
}
