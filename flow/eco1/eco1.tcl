# ----------------------------------------------------------------------
# eco1.tcl  Release 1.1 ECO stages on release 1.0's final top database
# ----------------------------------------------------------------------
# route: the MIN_FREE edit, placement of the new cells with every other
#        cell held, scan and clock hook-up, repair of the new paths,
#        incremental global and detailed routing.
# final: fill, checks and the final views, as the top's finish stage.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level    aspidiske
set stage    $::env(FLOW_STAGE)
set build    $::env(FLOW_BUILD)
set start    $::env(ECO_START)
set folder   $::env(ECO_FOLDER)

foreach part {settings design pins power scan checks timing} {
    source $flow_dir/common/$part.tcl
}
source $flow_dir/aspidiske/setup.tcl
source $flow_dir/aspidiske/schedule.tcl
source $flow_dir/eco1/edit.tcl
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    foreach hooks $::env(FLOW_HOOKS) { source $hooks }
}

# Seed rounds for the new cells, the fill window around each, and the
# new flops on each clock leaf
set eco_seed_rounds  4
set eco_fill_margin  3.0
set eco_leaf_share   4

# Hold: endpoints below the target get delay cells of about this much
# delay each at FF
set eco_hold_target  [expr {$hold_margin + 2.0}]
set eco_hold_step    10.0
set eco_hold_cell    BUFx2_ASAP7_75t_R

read_corner_views $macros
read_db $start
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

# Every cell of the start is held where it is and kept as it is.
proc hold_start_cells {} {
    set ::eco_start_status {}
    foreach inst [[block] getInsts] {
        dict set ::eco_start_status [$inst getName] [$inst getPlacementStatus]
    }
}

proc lock_start_cells {} {
    foreach inst [[block] getInsts] {
        if {[dict exists $::eco_start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}

proc unlock_start_cells {} {
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[dict exists $::eco_start_status $name] && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus [dict get $::eco_start_status $name]
        }
    }
}

proc write_slacks {file rows} {
    set lines [list [format "%-48s %9s %9s" endpoint setup_ps hold_ps]]
    foreach row $rows {
        lassign $row pin setup hold
        lappend lines [format "%-48s %9.1f %9.1f" $pin $setup $hold]
    }
    write_report $file [join $lines "\n"]
}

# Places the given new cells near their pins, with every start cell held
proc place_new_cells {cells} {
    eco_seed_placement $::eco_seed_rounds
    eco_clear_fill $cells $::eco_fill_margin
    lock_start_cells
    detailed_placement
    unlock_start_cells
    check_placement -verbose
    connect_supplies
}

proc route_changed {} {
    global_route -end_incremental -congestion_report_file $::folder/congestion.rpt
    detailed_route -output_drc $::folder/drc.rpt \
        -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer
    hook after_detailed_route
    connect_supplies
    check_supply_pins
}

switch $stage {
    route {
        # --------------------------------------------------------------
        # The edit, placed with every start cell held, and routed
        # --------------------------------------------------------------

        hold_start_cells
        global_route -start_incremental
        lassign [[eco_inst [eco_register u_regs.reg_err]] getLocation] cx cy
        set flops [eco_min_free $cx $cy]
        eco_stitch $flops [lindex [dict get $scan_chains core_clk] 1]
        connect_supplies
        eco_seed_placement $eco_seed_rounds
        eco_clock $flops $eco_leaf_share
        puts "eco: [llength $eco_cells] cells added by the edit"
        place_new_cells $eco_cells
        file mkdir $folder
        write_db $folder/placed.odb
        route_changed
        save_stage $folder $level
    }
    timing {
        # --------------------------------------------------------------
        # Slacks of the edit's endpoints on extracted wires, and the hold
        # buffers that each needs; nothing is written to the database
        # --------------------------------------------------------------

        read_tree_constraints $sdc [list extract_parasitics -for_timing -ext_model_file $rcx_rules]
        set rows [eco_endpoint_slacks]
        file mkdir $folder
        write_slacks $folder/endpoints.rpt $rows
        set fixes {}
        foreach row $rows {
            lassign $row pin setup hold
            if {$hold >= $eco_hold_target} continue
            set count [expr {int(ceil(($eco_hold_target - $hold) / $eco_hold_step))}]
            if {$setup - $count * $eco_hold_step < $setup_margin} {
                puts "eco: $pin has $setup ps of setup slack, too little for $count hold buffers"
                fail "hold at $pin can't be mended without setup"
            }
            lappend fixes [list $pin $count]
            puts [format "eco: %s hold %+.1f ps, %d buffers" $pin $hold $count]
        }
        write_report $folder/hold_fixes.txt [join $fixes "\n"]
    }
    hold {
        # --------------------------------------------------------------
        # The hold buffers that the timing stage asked for
        # --------------------------------------------------------------

        hold_start_cells
        set channel [open $::env(ECO_FIXES)]
        set fixes [split [string trim [read $channel]] "\n"]
        close $channel
        set ::eco_cells {}
        global_route -start_incremental
        foreach fix $fixes {
            if {$fix eq ""} continue
            lassign $fix pin count
            lappend ::eco_cells {*}[eco_hold_buffers $pin $count $eco_hold_cell]
        }
        puts "eco: [llength $::eco_cells] hold buffers"
        if {[llength $::eco_cells]} {
            place_new_cells $::eco_cells
        }
        route_changed
        save_stage $folder $level
    }
    final {
        filler_placement -prefix ECO1_FILLER_ $filler_cells
        connect_supplies
        check_placement -verbose
        check_supply_pins
        hook check_routing
        check_hold_share $hold_area_limit

        file mkdir $folder
        write_db $folder/$level.odb
        write_def $folder/$level.def
        write_verilog -remove_cells $filler_cells $folder/$level.v

        read_tree_constraints $sdc [list extract_parasitics -for_timing -ext_model_file $rcx_rules]
        write_spef $folder/$level.spef
        report_tree_timing $folder
        report_schedule $folder/schedule.rpt
        write_slacks $folder/endpoints.rpt [eco_endpoint_slacks]
    }
    default {
        error "no ECO stage $stage"
    }
}
