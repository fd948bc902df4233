# ----------------------------------------------------------------------
# checks.tcl  Stage checks that stop the flow
# ----------------------------------------------------------------------

proc fail {message} {
    puts "FLOW FAIL: $message"
    error $message
}

# Every endpoint has a requirement and every clock a source.
proc check_constrained {} {
    with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
    puts $report
    if {[string trim $report] ne ""} { fail "check_setup is not clean" }
}

# Each macro lies inside the core, on the manufacturing grid and on the
# site and row grid, with its halo free of rows.
proc check_macros {halo} {
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [[block] getCoreArea]
    set rows [[block] getRows]
    set site [dbu $::site_width]
    set row [dbu $::row_height]
    set count 0
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        incr count
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isFixed]} { fail "$name is not fixed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "$name leaves the core"
        }
        foreach value [list [$box xMin] [$box yMin]] {
            if {$value % $grid} { fail "$name is off the manufacturing grid" }
        }
        if {([$box xMin] - [$core xMin]) % $site || ([$box yMin] - [$core yMin]) % $row} {
            fail "$name is off the site and row grid"
        }
        set keep [dbu $halo]
        foreach candidate $rows {
            set row_box [$candidate getBBox]
            if {[$row_box xMax] > [$box xMin] - $keep && [$row_box xMin] < [$box xMax] + $keep &&
                [$row_box yMax] > [$box yMin] - $keep && [$row_box yMin] < [$box yMax] + $keep} {
                fail "row [$candidate getName] enters the halo of $name"
            }
        }
    }
    puts "macros checked: $count"
}

proc check_supply_pins {{legal 1}} {
    if {[check_supplies $legal]} { fail "supply pins without a net" }
}
