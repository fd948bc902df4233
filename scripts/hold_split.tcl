# ----------------------------------------------------------------------
# hold_split.tcl  Where a level's hold buffers come from and what they serve
# ----------------------------------------------------------------------
# A report, not a check. It reads one database of a level (the final one
# unless SPLIT_STAGE names another) and counts every hold buffer by:
#   - the stage that added it: the first of SPLIT_STAGES whose DEF holds
#     an instance of its name;
#   - the endpoints that it serves, found by walking forward through
#     buffers: a scan input (SI, timed in shift mode only), a functional
#     pin, or both;
#   - the launching and capturing sink: clock leaf net of each flop,
#     memory, partition or port, with the leaf arrival at FF;
#   - the buffers on the path into each repaired endpoint.
# With SPLIT_SWAP set to two stage names, it also lists the cells whose
# master changed between those stages' DEFs, by flavour and size, and
# the buffers that the later stage added and removed.
#
# Settings: SPLIT_LEVEL, SPLIT_BUILD, SPLIT_REPORT, optional SPLIT_STAGE
# (default final), SPLIT_STAGES (default "clock groute"), SPLIT_SWAP
# (default "clock groute"), SPLIT_SPEF (default the stage's SPEF, if any).

set script_dir [file dirname [file normalize [info script]]]
set flow_dir   [file dirname $script_dir]/flow
set level      $::env(SPLIT_LEVEL)
set build      $::env(SPLIT_BUILD)
set report     $::env(SPLIT_REPORT)
set stage      [expr {[info exists ::env(SPLIT_STAGE)] ? $::env(SPLIT_STAGE) : "final"}]
set stages     [expr {[info exists ::env(SPLIT_STAGES)] ? $::env(SPLIT_STAGES) : "clock groute"}]
set swap       [expr {[info exists ::env(SPLIT_SWAP)] ? $::env(SPLIT_SWAP) : "clock groute"}]

foreach part {settings design} {
    source $flow_dir/common/$part.tcl
}
set ::env(FLOW_BUILD) $build
set ::env(FLOW_LEVEL) $level
source $flow_dir/$level/setup.tcl
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    source $::env(FLOW_HOOKS)
}

proc fail {message} {
    puts "SPLIT FAIL: $message"
    exit 1
}

set database $build/$level/$stage/$level.odb
if {![file exists $database]} { fail "no database $database" }
read_corner_views $macros
read_db $database

set lines {}
proc out {text} {
    lappend ::lines $text
    puts $text
}

# ----------------------------------------------------------------------
# Instances of each stage, from its DEF
# ----------------------------------------------------------------------

proc def_components {file} {
    if {![file exists $file]} { fail "no DEF $file" }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text]
    if {$start < 0 || $end < 0} { fail "no COMPONENTS section in $file" }
    set found {}
    foreach {match name master} [regexp -all -inline -line {^\s*- (\S+) (\S+)} [string range $text $start $end]] {
        dict set found [string map {\\ {}} $name] $master
    }
    return $found
}

set stage_names {}
foreach name $stages {
    dict set stage_names $name [def_components $build/$level/$name/$level.def]
}

# ----------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------

proc is_buffer_master {name} {
    return [regexp {^(BUF|HB)} $name]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return ""
}

# Loads behind a net, through buffers: a list of {kind object} with kind
# iterm or bterm.
proc loads_of {net {depth 0}} {
    set found {}
    if {$depth > 64} { return $found }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer_master [[$inst getMaster] getName]]} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} { lappend found {*}[loads_of $next [expr {$depth + 1}]] }
        } else {
            lappend found [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list bterm $bterm] }
    }
    return $found
}

# The launching pin behind a net, through buffers, and the hold buffers
# passed on the way.
proc launch_of {net} {
    set holds 0
    for {set step 0} {$step < 64} {incr step} {
        set driver [driver_of $net]
        if {$driver eq ""} { return [list none "" $holds] }
        if {[string match *dbBTerm* $driver]} { return [list bterm $driver $holds] }
        set inst [$driver getInst]
        if {![is_buffer_master [[$inst getMaster] getName]]} { return [list iterm $driver $holds] }
        if {[regexp $::hold_buffer_pattern [$inst getName]]} { incr holds }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return [list none "" $holds] }
    }
    return [list none "" $holds]
}

proc is_flop {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# Sink label of a pin: a flop's clock leaf net, or the kind of cell.
proc sink_of {kind object} {
    if {$kind eq "bterm"} { return [list port [$object getName]] }
    if {$kind ne "iterm"} { return [list none ""] }
    set inst [$object getInst]
    set master [$inst getMaster]
    if {[is_flop $inst]} {
        set clock [[$inst findITerm CLK] getNet]
        return [list flop [expr {$clock eq "NULL" ? "" : [$clock getName]}]]
    }
    if {[$master isBlock]} {
        return [list [expr {[$master getName] eq $::partition_name ? "partition" : "memory"}] [$inst getName]]
    }
    return [list logic [$master getName]]
}
set partition_name [expr {[info exists partition] ? $partition : ""}]

# ----------------------------------------------------------------------
# Leaf arrivals at FF
# ----------------------------------------------------------------------

set spef [expr {[info exists ::env(SPLIT_SPEF)] ? $::env(SPLIT_SPEF) : "$build/$level/$stage/$level.spef"}]
set_propagated_clock [all_clocks]
if {[file exists $spef]} {
    read_spef $spef
    set parasitics "parasitics $spef"
} else {
    estimate_parasitics -global_routing
    set parasitics "parasitics from global routes"
}
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
unset_timing_derate

set leaf_arrival {}
proc leaf_time {net_name pin_name} {
    if {[dict exists $::leaf_arrival $net_name]} { return [dict get $::leaf_arrival $net_name] }
    set time ""
    with_output_to_variable text {report_arrival -scene fast -digits 3 [get_pins $pin_name]}
    foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r (-?\d+\.\d+):(-?\d+\.\d+)} $text] {
        set time [expr {($early + $late) / 2.0}]
        break
    }
    dict set ::leaf_arrival $net_name $time
    return $time
}

proc flop_leaf_time {inst} {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} { return "" }
    return [leaf_time [$clock getName] [$inst getName]/CLK]
}

# ----------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------

set total_area 0.0
set hold {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILL|DECAP)} $name]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set total_area [expr {$total_area + $area}]
    if {[regexp $hold_buffer_pattern [$inst getName]]} {
        dict set hold [$inst getName] [list $inst $area $name]
    }
}
set hold_area [tcl::mathop::+ 0.0 {*}[lmap entry [dict values $hold] { lindex $entry 1 }]]

out "hold-buffer split of $level, database $database, $parasitics"
out [format "hold buffers: %d, %.1f um2, %.2f%% of %.1f um2 standard-cell area" \
    [dict size $hold] $hold_area [expr {100.0 * $hold_area / $total_area}] $total_area]

# masters
set by_master {}
dict for {name entry} $hold {
    dict incr by_master [lindex $entry 2]
}
out "masters: [join [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $by_master] { format %s=%d $master $count }] {, }]"

# stage
proc stage_of {name} {
    foreach stage_name $::stages {
        if {[dict exists $::stage_names $stage_name $name]} { return $stage_name }
    }
    return "later"
}

# endpoints, launch and class of each buffer
set endpoints {}
set by_class {}
set by_stage_class {}
set pairs {}
dict for {name entry} $hold {
    lassign $entry inst area master
    set buffer_stage [stage_of $name]
    set kinds {}
    foreach load [loads_of [[$inst findITerm Y] getNet]] {
        lassign $load kind object
        if {$kind eq "iterm"} {
            set key [[$object getInst] getName]/[[$object getMTerm] getName]
            set pin_kind [expr {[[$object getMTerm] getName] eq "SI" && [is_flop [$object getInst]] ? "scan" : "functional"}]
        } else {
            set key [$object getName]
            set pin_kind functional
        }
        dict set kinds $pin_kind 1
        dict set endpoints $key [list $kind $object $pin_kind]
    }
    set class [expr {[dict size $kinds] == 2 ? "both" : [dict size $kinds] == 0 ? "none" : [lindex [dict keys $kinds] 0]}]
    dict incr by_class $class
    dict set by_stage_class $buffer_stage $class [expr {[dict exists $by_stage_class $buffer_stage $class] ? [dict get $by_stage_class $buffer_stage $class] + 1 : 1}]
    dict set hold $name [list $inst $area $master $buffer_stage $class]
}

out ""
out "by stage and endpoint class (buffers):"
out [format "  %-10s %8s %8s %8s %8s %8s %10s" stage scan functional both none total area_um2]
foreach stage_name [concat $stages later] {
    set row {}
    set count 0
    set area 0.0
    foreach class {scan functional both none} {
        set value [expr {[dict exists $by_stage_class $stage_name $class] ? [dict get $by_stage_class $stage_name $class] : 0}]
        lappend row $value
        incr count $value
    }
    dict for {name entry} $hold {
        if {[lindex $entry 3] eq $stage_name} { set area [expr {$area + [lindex $entry 1]}] }
    }
    out [format "  %-10s %8d %8d %8d %8d %8d %10.1f" $stage_name {*}$row $count $area]
}

# removed: hold buffers of an earlier stage that the database no longer has
for {set index 0} {$index < [llength $stages]} {incr index} {
    set stage_name [lindex $stages $index]
    set gone 0
    dict for {name master} [dict get $stage_names $stage_name] {
        if {[regexp $hold_buffer_pattern $name] && ![dict exists $hold $name]} { incr gone }
    }
    out "  $stage_name: $gone of its hold buffers are gone from the database"
}

# buffers per repaired endpoint, with launch and capture
set per_endpoint {}
set hop {same 0 other 0 same_buffers 0 other_buffers 0}
set kind_pairs {}
set skews {}
dict for {key entry} $endpoints {
    lassign $entry kind object pin_kind
    if {$kind eq "iterm"} {
        set net [$object getNet]
    } else {
        set net [$object getNet]
    }
    lassign [launch_of $net] launch_kind launch holds
    set bucket [expr {$holds >= 9 ? "9+" : $holds >= 5 ? "5-8" : $holds}]
    dict set per_endpoint $pin_kind $bucket [expr {[dict exists $per_endpoint $pin_kind $bucket] ? [dict get $per_endpoint $pin_kind $bucket] + 1 : 1}]
    lassign [sink_of $launch_kind $launch] launch_sink launch_label
    lassign [sink_of $kind $object] capture_sink capture_label
    set pair "$launch_sink -> $capture_sink ($pin_kind)"
    dict set kind_pairs $pair endpoints [expr {[dict exists $kind_pairs $pair endpoints] ? [dict get $kind_pairs $pair endpoints] + 1 : 1}]
    dict set kind_pairs $pair buffers [expr {[dict exists $kind_pairs $pair buffers] ? [dict get $kind_pairs $pair buffers] + $holds : $holds}]
    if {$launch_sink eq "flop" && $capture_sink eq "flop"} {
        set which [expr {$launch_label eq $capture_label ? "same" : "other"}]
        dict incr hop $which
        dict incr hop ${which}_buffers $holds
        set launch_time [flop_leaf_time [$launch getInst]]
        set capture_time [flop_leaf_time [$object getInst]]
        if {$launch_time ne "" && $capture_time ne ""} {
            lappend skews [list [expr {$capture_time - $launch_time}] $holds $pin_kind $which $launch_label $capture_label]
        }
    }
}

out ""
out "repaired endpoints by hold buffers on the path into them:"
out [format "  %-10s %7s %7s %7s %7s %7s %7s %7s %9s" class 0 1 2 3 4 5-8 9+ endpoints]
foreach pin_kind {scan functional} {
    set row {}
    set total 0
    foreach bucket {0 1 2 3 4 5-8 9+} {
        set value [expr {[dict exists $per_endpoint $pin_kind $bucket] ? [dict get $per_endpoint $pin_kind $bucket] : 0}]
        lappend row $value
        incr total $value
    }
    out [format "  %-10s %7d %7d %7d %7d %7d %7d %7d %9d" $pin_kind {*}$row $total]
}

out ""
out "launch -> capture of the repaired endpoints (buffers counted on each endpoint's path):"
out [format "  %-44s %9s %9s" pair endpoints buffers]
foreach pair [lsort [dict keys $kind_pairs]] {
    out [format "  %-44s %9d %9d" $pair [dict get $kind_pairs $pair endpoints] [dict get $kind_pairs $pair buffers]]
}

out ""
out "flop to flop endpoints by clock leaf net:"
out [format "  same leaf:  %d endpoints, %d buffers" [dict get $hop same] [dict get $hop same_buffers]]
out [format "  other leaf: %d endpoints, %d buffers" [dict get $hop other] [dict get $hop other_buffers]]

# capture minus launch leaf arrival at FF, in 10 ps bins, for the scan hops
set bins {}
foreach entry $skews {
    lassign $entry skew holds pin_kind which
    set bin [expr {int(floor($skew / 10.0)) * 10}]
    dict set bins $pin_kind $bin count [expr {[dict exists $bins $pin_kind $bin count] ? [dict get $bins $pin_kind $bin count] + 1 : 1}]
    dict set bins $pin_kind $bin buffers [expr {[dict exists $bins $pin_kind $bin buffers] ? [dict get $bins $pin_kind $bin buffers] + $holds : $holds}]
}
out ""
out "repaired flop to flop endpoints by capture minus launch leaf arrival at FF (ps, 10 ps bins):"
foreach pin_kind {scan functional} {
    if {![dict exists $bins $pin_kind]} continue
    foreach bin [lsort -integer [dict keys [dict get $bins $pin_kind]]] {
        out [format "  %-10s %+5d to %+5d: %6d endpoints, %6d buffers" $pin_kind $bin [expr {$bin + 10}] \
            [dict get $bins $pin_kind $bin count] [dict get $bins $pin_kind $bin buffers]]
    }
}

# the leaf pairs that take most buffers
set leaf_pairs {}
foreach entry $skews {
    lassign $entry skew holds pin_kind which launch_label capture_label
    set pair "$launch_label -> $capture_label"
    dict set leaf_pairs $pair buffers [expr {[dict exists $leaf_pairs $pair buffers] ? [dict get $leaf_pairs $pair buffers] + $holds : $holds}]
    dict set leaf_pairs $pair skew $skew
}
out ""
out "leaf pairs with most buffers (capture minus launch at FF):"
set ranked [lsort -integer -decreasing -index 1 [lmap pair [dict keys $leaf_pairs] { list $pair [dict get $leaf_pairs $pair buffers] }]]
foreach entry [lrange $ranked 0 11] {
    lassign $entry pair buffers
    out [format "  %-60s %5d buffers %+7.1f ps" $pair $buffers [dict get $leaf_pairs $pair skew]]
}

# ----------------------------------------------------------------------
# Worst hold path through each buffer
# ----------------------------------------------------------------------
# The walk above stops at the first gate. The timer gives each buffer's
# worst hold path, whose start and end tell the launching and capturing
# sink group: a scheduled group, the top's other registers, a memory, a
# partition or a port.

if {[file exists $flow_dir/$level/skew_schedule.tcl]} {
    source $flow_dir/$level/skew_schedule.tcl
} else {
    set skew_schedule {}
}

proc clock_pin_of {inst_name} {
    foreach pin {CLK clk rclk wclk core_clk} {
        set found [get_pins -quiet $inst_name/$pin]
        if {[llength $found]} { return $found }
    }
    return ""
}

proc group_of {pin} {
    if {[get_property $pin is_port]} { return port }
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {$master eq $::partition_name} { return partition }
    foreach name [list $cell_name/CLK $cell_name/clk $cell_name/rclk $cell_name/wclk] {
        foreach entry $::skew_schedule {
            lassign $entry group target patterns
            foreach pattern $patterns {
                if {[string match $pattern $name]} { return $group }
            }
        }
    }
    if {[string match fake* $master]} { return memory }
    return top
}

proc clock_time_of {pin} {
    if {[get_property $pin is_port]} { return "" }
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    set clock_pin [clock_pin_of $cell_name]
    if {$clock_pin eq ""} { return "" }
    set net [get_nets -quiet -of_objects $clock_pin]
    if {$net eq ""} { return "" }
    return [leaf_time [get_full_name $net] [get_full_name $clock_pin]]
}

set path_pairs {}
set path_skews {}
set no_path 0
dict for {name entry} $hold {
    lassign $entry inst area master buffer_stage class
    set paths [find_timing_paths -path_delay min -through [get_pins $name/Y] -group_path_count 1]
    if {![llength $paths]} {
        incr no_path
        continue
    }
    set path [lindex $paths 0]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set end_kind [expr {![get_property $end is_port] && [get_name $end] eq "SI" ? "scan" : "functional"}]
    set pair "[group_of $start] -> [group_of $end] ($end_kind)"
    dict set path_pairs $pair $buffer_stage [expr {[dict exists $path_pairs $pair $buffer_stage] ? [dict get $path_pairs $pair $buffer_stage] + 1 : 1}]
    set launch_time [clock_time_of $start]
    set capture_time [clock_time_of $end]
    if {$launch_time ne "" && $capture_time ne ""} {
        set bin [expr {int(floor(($capture_time - $launch_time) / 10.0)) * 10}]
        dict set path_skews $end_kind $bin [expr {[dict exists $path_skews $end_kind $bin] ? [dict get $path_skews $end_kind $bin] + 1 : 1}]
    } else {
        dict set path_skews $end_kind port [expr {[dict exists $path_skews $end_kind port] ? [dict get $path_skews $end_kind port] + 1 : 1}]
    }
}

out ""
out "buffers by the sink groups of their worst hold path (launch -> capture, endpoint class):"
out [format "  %-44s %8s %8s %8s" pair [lindex $stages 0] [lindex $stages 1] total]
set ranked {}
foreach pair [dict keys $path_pairs] {
    set counts [lmap stage_name [lrange $stages 0 1] { expr {[dict exists $path_pairs $pair $stage_name] ? [dict get $path_pairs $pair $stage_name] : 0} }]
    lappend ranked [list $pair {*}$counts [tcl::mathop::+ {*}$counts]]
}
foreach entry [lsort -integer -decreasing -index 3 $ranked] {
    out [format "  %-44s %8d %8d %8d" {*}$entry]
}
out "  buffers with no hold path through them: $no_path"

out ""
out "buffers by capture minus launch clock arrival at FF on their worst hold path (ps, 10 ps bins):"
foreach end_kind {scan functional} {
    if {![dict exists $path_skews $end_kind]} continue
    set bins [dict get $path_skews $end_kind]
    foreach bin [lsort -integer [lsearch -all -inline -not [dict keys $bins] port]] {
        out [format "  %-10s %+5d to %+5d: %6d buffers" $end_kind $bin [expr {$bin + 10}] [dict get $bins $bin]]
    }
    if {[dict exists $bins port]} {
        out [format "  %-10s from or to a port or an unclocked pin: %6d buffers" $end_kind [dict get $bins port]]
    }
}

# ----------------------------------------------------------------------
# Swaps between two stages
# ----------------------------------------------------------------------

proc flavour {master} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master match flavour]} { return $flavour }
    return "-"
}
proc family {master} {
    regsub {_ASAP7_75t_(SL|L|R)$} $master {} base
    return $base
}

if {[llength $swap] == 2} {
    lassign $swap from to
    foreach name [list $from $to] {
        if {![dict exists $stage_names $name]} { dict set stage_names $name [def_components $build/$level/$name/$level.def] }
    }
    set before [dict get $stage_names $from]
    set after [dict get $stage_names $to]
    set moves {}
    set sizes 0
    set flavours 0
    set both 0
    dict for {name master} $after {
        if {![dict exists $before $name]} continue
        set old [dict get $before $name]
        if {$old eq $master} continue
        set flavour_moved [expr {[flavour $old] ne [flavour $master]}]
        set size_moved [expr {[family $old] ne [family $master]}]
        if {$flavour_moved && $size_moved} { incr both } elseif {$flavour_moved} { incr flavours } else { incr sizes }
        if {$flavour_moved} { dict incr moves "[flavour $old] -> [flavour $master]" }
    }
    set added 0
    set added_hold 0
    dict for {name master} $after {
        if {[dict exists $before $name] || ![is_buffer_master $master]} continue
        if {[regexp $hold_buffer_pattern $name]} { incr added_hold } else { incr added }
    }
    set removed 0
    dict for {name master} $before {
        if {![dict exists $after $name] && [is_buffer_master $master]} { incr removed }
    }
    out ""
    out "cells swapped from $from to $to: [expr {$sizes + $flavours + $both}] ($sizes size only, $flavours flavour only, $both both)"
    foreach move [lsort [dict keys $moves]] {
        out "  flavour $move: [dict get $moves $move]"
    }
    out "buffers added at $to: $added by repair other than hold, $added_hold hold; buffers removed: $removed"
}

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel
puts "split written: $report"
