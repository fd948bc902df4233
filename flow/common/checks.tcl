# ----------------------------------------------------------------------
# checks.tcl  Stage checks that stop the flow
# ----------------------------------------------------------------------

proc fail {message} {
    puts "FLOW FAIL: $message"
    error $message
}

# Every endpoint has a requirement and every clock a source. Once the
# constraints are read a second time, the timer also lists input ports
# that drive nothing (unused register bus bits) as unconstrained
# endpoints, and those are passed over. Log messages that the first
# timing update prints into the report are no findings.
proc check_constrained {} {
    with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
    puts $report
    set faults 0
    set unconstrained 0
    foreach line [split $report "\n"] {
        set text [string trim $line]
        if {$text eq "" || [regexp {^\[(INFO|WARNING)} $text]} continue
        if {[regexp {^Warning: There are \d+ unconstrained endpoints} $text]} {
            set unconstrained 1
            continue
        }
        if {[string match "Warning:*" $text]} {
            set unconstrained 0
            incr faults
            continue
        }
        set bterm [[block] findBTerm $text]
        if {$unconstrained && $bterm ne "NULL" && [$bterm getIoType] eq "INPUT" &&
            ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} continue
        incr faults
    }
    if {$faults} { fail "check_setup is not clean" }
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

# Each macro signal pin lies on a track of its layer, across the
# layer's direction, so that the router can reach it.
proc check_macro_pins {} {
    set off 0
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            foreach shape [$iterm getGeometries] {
                lassign $shape layer geometry
                set grid [[block] findTrackGrid $layer]
                if {$grid eq "NULL"} continue
                if {[$layer getDirection] eq "HORIZONTAL"} {
                    set tracks [$grid getGridY]
                    set center [expr {([$geometry yMin] + [$geometry yMax]) / 2}]
                } else {
                    set tracks [$grid getGridX]
                    set center [expr {([$geometry xMin] + [$geometry xMax]) / 2}]
                }
                set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
                if {($center - [lindex $tracks 0]) % $pitch} { incr off }
            }
        }
    }
    puts "macro pins off their tracks: $off"
    if {$off} { fail "$off macro pins lie off their tracks" }
}

proc check_supply_pins {{legal 1}} {
    if {[check_supplies $legal]} { fail "supply pins without a net" }
}

# Hold buffer area against its share of standard-cell area, in percent.
proc check_hold_share {limit} {
    set shares [cell_shares]
    puts [format "hold buffers: %d, %.1f um2, %.2f%% of standard-cell area (limit %.1f%%)" \
        [dict get $shares hold_buffers] [dict get $shares hold_area_um2] [dict get $shares hold_pct] $limit]
    if {[dict get $shares hold_pct] > $limit} { fail "hold buffers over $limit% of standard-cell area" }
}
