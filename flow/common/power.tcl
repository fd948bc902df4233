# ----------------------------------------------------------------------
# power.tcl  Supply connections and the power grid of a level
# ----------------------------------------------------------------------

proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
    global_connect
}

# Rails on M1 and M2 under every row, M5 straps up and M6 straps across,
# with the M6 straps as the level's supply pins. M5 crosses the macros,
# whose supply pins lie on M4, and a macro grid drops vias onto them.
proc build_power_grid {pin_layer strap_pitch} {
    connect_supplies
    set_voltage_domain -name CORE -power VDD -ground VSS

    define_pdn_grid -name core -voltage_domains CORE -pins $pin_layer
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $strap_pitch -offset 0.300
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}

    define_pdn_grid -name macros -voltage_domains CORE -macro -default \
        -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
    add_pdn_connect -grid macros -layers {M4 M5}

    pdngen
}

# Instances whose supply pins reach no net, and the grid check per net
# once the cells sit on their rows.
proc check_supplies {legal} {
    set open 0
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} { incr open }
        }
    }
    puts "supply pins without a net: $open"
    if {$legal} {
        check_power_grid -net VDD
        check_power_grid -net VSS
    }
    return $open
}
