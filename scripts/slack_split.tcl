# ----------------------------------------------------------------------
# slack_split.tcl  Setup endpoints of a layout by path class
# ----------------------------------------------------------------------
# A report, not a check. It times one database of a level at SS with
# its SPEF against the SDC in SPLIT_SDC and counts every core_clk
# endpoint whose worst setup slack is below SPLIT_SLACK (ps, default 0)
# by the class of that path, with the worst slack of each class.
#
# Settings: SPLIT_LEVEL, SPLIT_BUILD, SPLIT_SDC, SPLIT_REPORT, optional
# SPLIT_STAGE (default final) and SPLIT_SLACK.

set script_dir [file dirname [file normalize [info script]]]
set flow_dir   [file dirname $script_dir]/flow
set level      $::env(SPLIT_LEVEL)
set build      $::env(SPLIT_BUILD)
set split_sdc  $::env(SPLIT_SDC)
set report     $::env(SPLIT_REPORT)
set stage      [expr {[info exists ::env(SPLIT_STAGE)] ? $::env(SPLIT_STAGE) : "final"}]
set threshold  [expr {[info exists ::env(SPLIT_SLACK)] ? $::env(SPLIT_SLACK) : 0}]

foreach part {settings design} {
    source $flow_dir/common/$part.tcl
}
set ::env(FLOW_BUILD) $build
set ::env(FLOW_LEVEL) $level
source $flow_dir/$level/setup.tcl

proc fail {message} {
    puts "SPLIT FAIL: $message"
    exit 1
}

set database $build/$level/$stage/$level.odb
set parasitics $build/$level/$stage/$level.spef
foreach file [list $database $parasitics $split_sdc] {
    if {![file exists $file]} { fail "no file $file" }
}

# ----------------------------------------------------------------------
# Load, slow corner only
# ----------------------------------------------------------------------

read_views $macros
read_db $database
read_sdc $split_sdc
set_propagated_clock [all_clocks]
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $split_sdc
set_propagated_clock [all_clocks]
set period [get_property [get_clocks core_clk] period]
puts "database $database, SPEF $parasitics, constraints $split_sdc, core_clk $period ps"

# ----------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------

set scheduled {}
if {![info exists partition]} { set partition "" }
if {$level eq "aspidiske"} {
    source $flow_dir/aspidiske/skew_schedule.tcl
    set scheduled $skew_schedule
}

proc cell_of {pin} {
    if {[get_property $pin is_port]} { return "" }
    return [get_cells -of_objects $pin]
}

# Scheduled group of the register or macro that owns a pin
proc group_of {pin} {
    set cell [cell_of $pin]
    if {$cell eq ""} { return "" }
    set name [get_full_name $cell]
    foreach entry $::scheduled {
        lassign $entry group target patterns
        foreach pattern $patterns {
            foreach clock_pin {CLK clk rclk wclk} {
                if {[string match $pattern $name/$clock_pin]} { return $group }
            }
        }
    }
    return ""
}

proc unit_of {name} {
    set parts [split $name .]
    if {[llength $parts] < 2} { return top }
    set unit [lindex $parts 0]
    if {[string match u_* [lindex $parts 1]]} { append unit .[lindex $parts 1] }
    return $unit
}

# Memory clock gate that a gate enable pin belongs to
proc gate_kind {pin} {
    set cell [cell_of $pin]
    if {$cell eq "" || ![string match ICG* [get_property $cell ref_name]]} { return "" }
    set name [get_full_name $cell]
    foreach {pattern kind} {
        *u_link_store.*u_read_clock_gate*  "link read gates"
        *u_link_store.*u_write_clock_gate* "link write gates"
        *u_cell_buffer.*u_bank_clock_gate* "bank gates"
        *u_free_lists.*u_read_clock_gate*  "free-list read gates"
        *u_free_lists.*u_write_clock_gate* "free-list write gates"
    } {
        if {[string match $pattern $name]} { return $kind }
    }
    return "other clock gates"
}

proc port_group {port} {
    regsub {\[[0-9]+\]$} [get_full_name $port] {} name
    return $name
}

proc logic_depth {path} {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(BUF|HB)} [get_property $cell ref_name]]} continue
        lappend cells [get_full_name $cell]
    }
    return [llength [lsort -unique $cells]]
}

proc class_of {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_cell [cell_of $start]
    set end_cell [cell_of $end]
    set start_name [expr {$start_cell eq "" ? "" : [get_full_name $start_cell]}]
    set end_name [expr {$end_cell eq "" ? "" : [get_full_name $end_cell]}]

    # A partition's core_clk ports are its pins to the top.
    set side [expr {$::partition eq "" ? "partition pins" : "ports"}]
    if {$start_cell eq ""} { return "$side: [port_group $start] in" }
    if {$end_cell eq ""} { return "$side: [port_group $end] out" }
    if {[get_property $start_cell ref_name] eq $::partition} { return "partition pins: out of partition" }
    if {[get_property $end_cell ref_name] eq $::partition} { return "partition pins: into partition" }

    set gate [gate_kind $end]
    if {$gate ne "" && $gate ne "other clock gates"} { return "gate enables: $gate" }

    if {[string match *u_link_ram.u_macro $start_name] && [string match *u_link_ram.u_macro $end_name]} {
        return "pointer chase: link read to link read"
    }
    if {[string match u_ingress.* $start_name] && [regexp {^u_ingress\.(g_queue\[?\d+\]?\.count|adm_valid|packet_keep)} [string map {\\ {}} $end_name]]} {
        return "admission update"
    }

    set start_group [group_of $start]
    set end_group [group_of $end]
    if {$end_group ne "" && $end_group eq $start_group} { return "within $end_group" }
    if {$end_group ne ""} { return "into $end_group" }
    if {$start_group ne ""} { return "out of $start_group" }
    if {$gate ne ""} { return "gate enables: other clock gates" }

    set depth [logic_depth $path]
    set bin [expr {$depth < 10 ? "0-9" : $depth < 20 ? "10-19" : "20+"}]
    return "registers: [unit_of [string map {\\ {}} $end_name]], depth $bin"
}

# ----------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------

set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
    -slack_max [expr {$threshold * 1.0}] -sort_by_slack]
set classes {}
foreach path $paths {
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    if {$capture eq "" || $launch eq "" || [get_name $capture] ne "core_clk" || [get_name $launch] ne "core_clk"} {
        set kind "other clocks"
    } else {
        set kind [class_of $path]
    }
    set slack [get_property $path slack]
    if {![dict exists $classes $kind]} {
        dict set classes $kind [list 0 $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    lassign [dict get $classes $kind] count worst from to
    dict set classes $kind [list [expr {$count + 1}] $worst $from $to]
}

set lines [list "setup endpoints below $threshold ps at SS, $level $stage, core_clk $period ps, [file tail $split_sdc]" ""]
lappend lines [format "%-52s %9s %9s  %s" class endpoints worst_ps "worst path"]
set rows {}
dict for {kind entry} $classes {
    lassign $entry count worst from to
    lappend rows [list $kind $count $worst $from $to]
}
set total 0
foreach row [lsort -index 0 $rows] {
    lassign $row kind count worst from to
    incr total $count
    lappend lines [format "%-52s %9d %9.1f  %s -> %s" $kind $count $worst $from $to]
}
lappend lines "" "endpoints: $total"
set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
