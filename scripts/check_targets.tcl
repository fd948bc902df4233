# ----------------------------------------------------------------------
# check_targets.tcl  Layout targets that sign-off does not judge
# ----------------------------------------------------------------------

set script_dir [file dirname [file normalize [info script]]]
set flow_dir   [file dirname $script_dir]/flow
set level      $::env(CHECK_LEVEL)
set build      $::env(CHECK_BUILD)

source $script_dir/targets.tcl
foreach part {settings design} {
    source $flow_dir/common/$part.tcl
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

if {[info exists ::env(CHECK_FOLDER)]} {
    set folder $::env(CHECK_FOLDER)
} else {
    set stage [latest_stage $build $level $level.odb]
    if {$stage eq ""} {
        result FAIL input "no database of $level under $build/$level"
        finish_checks
    }
    set folder $build/$level/$stage
}
if {![file exists $folder/$level.odb]} {
    result FAIL input "no database $folder/$level.odb"
    finish_checks
}
if {![file exists $flow_dir/$level/setup.tcl]} {
    result FAIL input "no settings $flow_dir/$level/setup.tcl"
    finish_checks
}
# The level settings read the flow's own variables.
set ::env(FLOW_BUILD) $build
set ::env(FLOW_LEVEL) $level
source $flow_dir/$level/setup.tcl
puts "database $folder/$level.odb"

# Hardened partitions come from their abstract, macros from the kit.
set partitions [lsearch -all -inline $macros tool_port]
read_views [lsearch -all -inline -not $macros tool_port]
foreach partition $partitions {
    set abstract $build/$partition/abstract
    foreach view [list $abstract/$partition.lef $abstract/${partition}_ss.lib] {
        if {![file exists $view]} {
            result FAIL input "no abstract view $view"
            finish_checks
        }
    }
    read_lef $abstract/$partition.lef
    read_liberty $abstract/${partition}_ss.lib
}
read_db $folder/$level.odb
read_sdc $sdc
source $rc_script

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------
# Same measure and band as the floorplan check in CI.

set targets {tool_port 55.0 aspidiske 52.0}
set used [utilization]
set target [dict get $targets $level]
set status [expr {abs($used - $target) <= 2.5 ? "PASS" : "FAIL"}]
result $status utilization [format "%.1f%% (target %.1f%%, band 2.5)" $used $target]

# ----------------------------------------------------------------------
# Cell mix and hold buffers
# ----------------------------------------------------------------------
# Standard cells are every placed cell but macros, partitions, taps,
# fill and decap.

# Each stage that repairs hold may list the buffers it added. Lists of
# earlier stages count too, for the buffers that are still placed.
set hold_lists [lsort -unique [glob -nocomplain $build/$level/*/hold_buffers.txt $folder/hold_buffers.txt]]
set hold_names {}
foreach hold_list $hold_lists {
    set channel [open $hold_list]
    foreach name [split [read $channel] "\n"] {
        if {[string trim $name] ne ""} { dict set hold_names [string trim $name] 1 }
    }
    close $channel
}
if {[llength $hold_lists]} {
    set hold_source "listed by the flow ([llength $hold_lists] lists)"
} else {
    set hold_source "named by the flow's pattern, no hold_buffers.txt"
}
set hold_pattern [expr {[info exists hold_buffer_pattern] ? $hold_buffer_pattern : {^hold}}]

set cells 0
set slvt 0
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
    if {[regexp {^(TAPCELL|FILLER|FILL|DECAP)} $name]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} { incr slvt }
    set inst_name [$inst getName]
    if {[dict size $hold_names] ? [dict exists $hold_names $inst_name] : [regexp $hold_pattern $inst_name]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}

set slvt_share [expr {100.0 * $slvt / $cells}]
limit_result slvt_share $slvt_share 28.0 "% of $cells cells ($slvt SLVT)"

set hold_limits {tool_port 8.0 aspidiske 10.0}
set hold_share [expr {100.0 * $hold_area / $cell_area}]
limit_result hold_buffer_area $hold_share [dict get $hold_limits $level] \
    [format "%% of %.1f um2, %d buffers %s" $cell_area $hold_count $hold_source]

# ----------------------------------------------------------------------
# Channels between partitions
# ----------------------------------------------------------------------

if {[llength $partitions]} {
    foreach {west east} {u_port0 u_port1 u_port2 u_port3} {
        set west_box [[[block] findInst $west] getBBox]
        set east_box [[[block] findInst $east] getBBox]
        set width [microns [expr {[$east_box xMin] - [$west_box xMax]}]]
        set status [expr {$width >= 0 && $width <= 12.0 ? "PASS" : "FAIL"}]
        result $status channel/$west-$east [format "%.2f um (at most 12)" $width]
    }
}

# ----------------------------------------------------------------------
# Clock trees at SS
# ----------------------------------------------------------------------
# At the top, these cover its own sinks. Insertion and skew through the
# partitions are measured flat.

set schedule {}
if {[file exists $flow_dir/$level/skew_schedule.tcl]} {
    source $flow_dir/$level/skew_schedule.tcl
    set schedule $skew_schedule
}

set clock_limits {
    core_clk  {595.0 100.0}
    tool_clk  {350.0 80.0}
    tool_clk0 {350.0 80.0}
    tool_clk1 {350.0 80.0}
    tool_clk2 {350.0 80.0}
    tool_clk3 {350.0 80.0}
}

set_propagated_clock [all_clocks]
if {[file exists $folder/$level.spef]} {
    read_spef $folder/$level.spef
    puts "parasitics $folder/$level.spef"
} else {
    if {[info exists clock_wire_layer]} { set_wire_rc -clock -layer $clock_wire_layer }
    estimate_parasitics -placement
    puts "parasitics estimated from placement"
}
foreach clock [lsort [lmap object [all_clocks] { get_name $object }]] {
    if {![dict exists $clock_limits $clock]} continue
    lassign [dict get $clock_limits $clock] insertion skew
    if {![has_clock_tree $clock]} {
        result FAIL $clock/tree "no clock tree in $folder"
        continue
    }
    check_clock $clock $insertion $skew $schedule $partitions
}

finish_checks
