# ----------------------------------------------------------------------
# run.tcl  One layout stage of one level
# ----------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level    $::env(FLOW_LEVEL)
set stage    $::env(FLOW_STAGE)
set build    $::env(FLOW_BUILD)
set previous $build/$level/$::env(FLOW_PREVIOUS)/$level
set folder   $build/$level/$stage

foreach part {settings design pins power scan checks timing} {
    source $flow_dir/common/$part.tcl
}
source $flow_dir/$level/setup.tcl
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    source $::env(FLOW_HOOKS)
}

# ----------------------------------------------------------------------
# Load
# ----------------------------------------------------------------------

if {$stage in {clock groute route trim final}} {
    read_corner_views $macros
} else {
    read_views $macros
}
if {$stage eq "floorplan"} {
    read_verilog $previous.v
    link_design $level
} else {
    read_db $previous.odb
    set_routing_layers -signal $signal_layers -clock $clock_layers
}
read_constraints $sdc

# ----------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------

switch $stage {
    floorplan {
        source $flow_dir/$level/floorplan.tcl
        save_stage $folder $level
    }
    global - detail {
        source $flow_dir/$level/place.tcl
        save_stage $folder $level
        report_placed_timing $folder
    }
    timing {
        report_placed_timing $folder
    }
    clock {
        source $flow_dir/$level/clock.tcl
        save_stage $folder $level
        report_tree_timing $folder
    }
    groute {
        source $flow_dir/$level/route.tcl
        save_stage $folder $level
        report_tree_timing $folder
    }
    route {
        # The script saves the routed design before extraction, which
        # drops the router's patches from the database.
        source $flow_dir/$level/route.tcl
        report_tree_timing $folder
    }
    trim {
        source $flow_dir/$level/trim.tcl
        report_tree_timing $folder
    }
    final {
        source $flow_dir/$level/finish.tcl
    }
    lec {
        # The equivalence copy leaves out the scan outputs, which the
        # RTL drives with constants.
        foreach name [lsort [lmap bterm [[block] getBTerms] { $bterm getName }]] {
            if {[string match scan_out* $name]} {
                set bterm [[block] findBTerm $name]
                $bterm disconnect
                odb::dbBTerm_destroy $bterm
            }
        }
        file mkdir $build/$level/lec/inputs
        write_verilog $build/$level/lec/inputs/$level.v
    }
    default {
        error "no stage $stage"
    }
}
