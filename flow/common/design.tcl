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

# The functional constraints, with scan_en released so that the shift
# paths are timed and repaired for hold in the same run.
proc read_constraints {sdc} {
    read_sdc $sdc
    unset_case_analysis [get_ports scan_en]
    source $::rc_script
    set_dont_use $::dont_use_cells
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
