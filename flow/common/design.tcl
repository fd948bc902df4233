# ----------------------------------------------------------------------
# design.tcl  Reading, constraining and saving a level
# ----------------------------------------------------------------------

proc read_views {macros} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    foreach macro $macros {
        read_lef [macro_lef $macro]
    }
    foreach library $::slow_libs {
        read_liberty $library
    }
    foreach macro $macros {
        read_liberty [macro_lib $macro]
    }
}

# Both corners, for the stages from the clock tree on. Each corner reads
# the view of each macro that macro_lib gives for it: the kit's macros
# have one view for both, a hardened partition one for each corner.
proc read_corner_views {macros} {
    define_corners {*}$::timing_corners
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    foreach macro $macros {
        read_lef [macro_lef $macro]
    }
    foreach corner $::timing_corners library_list [list $::slow_libs $::fast_libs] {
        foreach library $library_list {
            read_liberty -corner $corner $library
        }
        foreach macro $macros {
            read_liberty -corner $corner [macro_lib $macro $corner]
        }
    }
}

# The functional constraints, with scan_en released so that the shift
# paths are timed and repaired for hold in the same run.
proc read_constraints {sdc} {
    read_sdc $sdc
    unset_case_analysis [get_ports scan_en]
    source $::rc_script
    set_dont_use $::dont_use_cells
}

# The same once the clock tree stands. Port delays then count from the
# register nearest the mean clock arrival, which is chosen as the file is
# read, so the file is read again once the stage's parasitics are set.
# It can be read so only once in a session.
proc read_tree_constraints {sdc parasitics} {
    set_propagated_clock [all_clocks]
    {*}$parasitics
    set ::clock_tree_built 1
    read_constraints $sdc
    set_propagated_clock [all_clocks]

    # scan_en only changes between shift and capture, with a whole shift
    # period to settle, and sign-off holds it constant in both modes. Its
    # port budgets would otherwise cost buffers on about 4,700 SE pins.
    # The shift paths from QN to SI stay timed.
    set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]

    set_wire_rc -clock -layer $::clock_wire_layer
    {*}$parasitics
}

# Hold repair with the delay cells, which every other repair leaves out
proc repair_hold {margin percent} {
    set cells [get_lib_cells [lmap cell $::hold_delay_cells { string cat */ $cell }]]
    unset_dont_use $cells
    repair_timing -hold -hold_margin $margin -max_buffer_percent $percent
    set_dont_use $cells
}

# Global routes with the routing stage's layer adjustments, for timing
# the repairs of the stages before it on the parasitics that routing
# will give
proc route_for_timing {} {
    if {[info exists ::route_adjustments]} {
        foreach {layer adjustment} $::route_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
    } else {
        set_global_routing_layer_adjustment $::signal_layers $::route_adjustment
    }
    global_route
    estimate_parasitics -global_routing
}

# Steps and options that only one tool has stand in its hook file. A
# stage calls them by name, and a tool without the hook skips the step.
proc hook {name} {
    if {[info procs ::hook_$name] ne ""} {
        return [::hook_$name]
    }
    return ""
}

proc block {} {
    return [ord::get_db_block]
}

proc save_stage {folder name} {
    file mkdir $folder
    write_db $folder/$name.odb
    write_verilog $folder/$name.v
    write_def $folder/$name.def
}

# Placed instance area over core area, taps, buffers and macros
# included, fill and decap left out.
proc utilization {} {
    set used 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
        if {[string match DECAP* [$master getName]] || [string match FILL* [$master getName]]} continue
        set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
    }
    set core [[block] getCoreArea]
    set area [expr {double([$core dx]) * [$core dy]}]
    return [expr {100.0 * $used / $area}]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}
