# ----------------------------------------------------------------------
# targets.tcl  Clock tree figures and result lines
# ----------------------------------------------------------------------

set ::check_failures 0

proc result {status item text} {
    if {$status ne "PASS"} { incr ::check_failures }
    puts [format "%s %-28s %s" $status $item $text]
}

# A figure that no limit judges
proc note {item text} {
    puts [format "NOTE %-28s %s" $item $text]
}

proc limit_result {item value limit unit} {
    set status [expr {$value <= $limit ? "PASS" : "FAIL"}]
    result $status $item [format "%.1f %s (limit %.1f)" $value $unit $limit]
}

proc finish_checks {} {
    puts "checks failed: $::check_failures"
    if {$::check_failures} { exit 1 }
    exit 0
}

# Latest stage folder of a level that holds the named file.
proc latest_stage {build level file} {
    foreach stage {final route clock cts detail} {
        if {[file exists $build/$level/$stage/$file]} { return $stage }
    }
    return ""
}

# A clock whose port net still reaches more sinks than a leaf buffer
# would drive has no tree yet.
proc has_clock_tree {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return 0 }
    return [expr {[llength [[$bterm getNet] getITerms]] <= 64}]
}

# Nominal rising arrival at every register and macro clock pin of one
# clock. The SDC derates are taken off for this, because the targets
# are tree figures at SS and OCV is part of the slack checks. Pins of
# hardened partitions are left to the flat run.
proc clock_arrivals {clock {partitions {}}} {
    unset_timing_derate
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $partitions} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        dict set arrivals [get_full_name $pin] $arrival
    }
    return $arrivals
}

# Scheduled sink groups, as {group target_ps patterns} entries.
proc scheduled_group {name schedule} {
    foreach entry $schedule {
        lassign $entry group target patterns
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return $group }
        }
    }
    return ""
}

# Insertion and skew of one clock, with scheduled sinks left out of
# the skew, the unscheduled sinks that bound the skew, and the offset of
# each scheduled group from the mean of the unscheduled sinks. Returns
# an empty dict when the clock has no sink.
proc clock_figures {clock schedule {partitions {}}} {
    set arrivals [clock_arrivals $clock $partitions]
    if {![dict size $arrivals]} { return {} }
    set plain {}
    set groups {}
    set earliest {}
    set latest {}
    dict for {name arrival} $arrivals {
        set group [scheduled_group $name $schedule]
        if {$group eq ""} {
            lappend plain $arrival
            if {![llength $earliest] || $arrival < [lindex $earliest 1]} { set earliest [list $name $arrival] }
            if {![llength $latest] || $arrival > [lindex $latest 1]} { set latest [list $name $arrival] }
        } else {
            dict lappend groups $group $arrival
        }
    }
    set all [dict values $arrivals]
    set figures [dict create sinks [llength $all] insertion [tcl::mathfunc::max {*}$all] \
        plain [llength $plain] offsets {}]
    if {![llength $plain]} { return $figures }
    set mean [expr {[tcl::mathop::+ {*}$plain] / [llength $plain]}]
    dict set figures skew [expr {[tcl::mathfunc::max {*}$plain] - [tcl::mathfunc::min {*}$plain]}]
    dict set figures mean $mean
    dict set figures earliest $earliest
    dict set figures latest $latest
    foreach entry $schedule {
        lassign $entry group target
        if {![dict exists $groups $group]} continue
        set values [dict get $groups $group]
        dict set figures offsets $group [list [llength $values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $mean}]]
    }
    return $figures
}

# The same, held to the limits and to each scheduled group's target.
proc check_clock {clock insertion_limit skew_limit schedule {partitions {}}} {
    set figures [clock_figures $clock $schedule $partitions]
    if {![dict size $figures]} {
        puts "$clock: no sink at this level"
        return
    }
    limit_result $clock/insertion [dict get $figures insertion] $insertion_limit \
        "ps over [dict get $figures sinks] sinks"
    if {![dict exists $figures skew]} {
        result FAIL $clock/skew "every sink is scheduled"
        return
    }
    limit_result $clock/skew [dict get $figures skew] $skew_limit \
        "ps over [dict get $figures plain] unscheduled sinks"
    lassign [dict get $figures earliest] early_pin early_arrival
    lassign [dict get $figures latest] late_pin late_arrival
    note $clock/sinks [format "earliest %s %.1f ps, latest %s %.1f ps" $early_pin $early_arrival $late_pin $late_arrival]

    foreach entry $schedule {
        lassign $entry group target
        if {![dict exists $figures offsets $group]} {
            result FAIL $clock/offset/$group "no sink matches"
            continue
        }
        set offset [lindex [dict get $figures offsets $group] 1]
        set error [expr {abs($offset - $target)}]
        set status [expr {abs($offset) <= 150.0 && $error <= 15.0 ? "PASS" : "FAIL"}]
        result $status $clock/offset/$group [format "%.1f ps against target %.1f (within 15, at most 150)" $offset $target]
    }
}

# ----------------------------------------------------------------------
# Hold buffers by corner and mode
# ----------------------------------------------------------------------

set hold_limits   {tool_port 8.0 aspidiske 10.0}
# This release's goals, in percent of standard-cell area as the limits
set hold_goals    {tool_port 2.6 aspidiske 6.0}
# Worst hold slack at FF, in ps
set hold_floors   {tool_port 4.5 aspidiske 5.0}
set check_corners {ss tt ff}

# Hold buffers named in the lists under the given folders, which may
# be glob patterns. Returns the lists and a dict of the names.
proc listed_hold_buffers {folders} {
    set lists {}
    foreach folder $folders {
        lappend lists {*}[glob -nocomplain $folder/hold_buffers.txt]
    }
    set lists [lsort -unique $lists]
    set names {}
    foreach hold_list $lists {
        set channel [open $hold_list]
        foreach name [split [read $channel] "\n"] {
            if {[string trim $name] ne ""} { dict set names [string trim $name] 1 }
        }
        close $channel
    }
    return [list $lists $names]
}

# Standard cells of a level and the hold cells among them, by Liberty
# area. At a level with partitions, their cells are left out. A hold cell
# carries the flow's name or stands in a list, and counts when its
# Liberty function is a buffer, which takes in the kit's delay cells.
# Named cells of any other function are kept apart, because the name
# would then no longer tell them. Both sessions call this on the same
# netlist, so they print the same share.
proc hold_cell_shares {pattern listed partitions} {
    set shares [dict create cells 0 area 0.0 hold 0 hold_area 0.0 delay 0 odd {} unknown {}]
    set masters {}
    foreach cell [get_cells *] {
        set name [get_full_name $cell]
        if {[string first / $name] >= 0} continue
        set master [get_property $cell ref_name]
        if {[regexp {^(TAPCELL|FILL|DECAP|fake)} $master] || $master in $partitions} continue
        if {![dict exists $masters $master]} {
            set library_cell [lindex [get_lib_cells -quiet */$master] 0]
            if {$library_cell eq ""} {
                dict set masters $master {}
            } else {
                dict set masters $master [list [get_property $library_cell area] [get_property $library_cell is_buffer]]
            }
        }
        set entry [dict get $masters $master]
        if {![llength $entry]} {
            if {$master ni [dict get $shares unknown]} { dict lappend shares unknown $master }
            continue
        }
        lassign $entry area buffer
        dict incr shares cells
        dict set shares area [expr {[dict get $shares area] + $area}]
        if {![regexp $pattern $name] && ![dict exists $listed $name]} continue
        if {!$buffer} {
            dict lappend shares odd $name
            continue
        }
        dict incr shares hold
        dict set shares hold_area [expr {[dict get $shares hold_area] + $area}]

        # The kit's Liberty has no footprints, so the split between delay
        # cells and plain buffers goes by the HB name, for the text only.
        if {[string match HB* $master]} { dict incr shares delay }
    }
    return $shares
}

# Hold cell names and the figures behind the share. Returns the share
# in percent of standard-cell area, or an empty string where it cannot
# be read.
proc read_hold_share {shares} {
    set odd [dict get $shares odd]
    if {[llength $odd]} {
        result FAIL hold_buffer_names "[llength $odd] cells named as hold cells are no buffers by Liberty function, first [lindex $odd 0]"
    } else {
        result PASS hold_buffer_names "[dict get $shares hold] named cells, each a buffer by Liberty function"
    }
    set unknown [dict get $shares unknown]
    set problem ""
    if {[llength $unknown]} {
        set problem "no Liberty cell for [llength $unknown] masters, first [lindex $unknown 0]"
    } elseif {![dict get $shares cells]} {
        set problem "no standard cell found"
    }
    if {$problem ne ""} {
        foreach item {hold_buffer_area hold_buffer_goal} { result FAIL $item $problem }
        return ""
    }
    return [expr {100.0 * [dict get $shares hold_area] / [dict get $shares area]}]
}

# The share against the level's limit, with the session's own detail,
# and against its goal. Item names take the suffix.
proc hold_share_results {share shares level suffix detail} {
    set text [format "%.2f %% of %.1f um2, %d hold cells, of which %d delay cells" \
        $share [dict get $shares area] [dict get $shares hold] [dict get $shares delay]]
    set limit [dict get $::hold_limits $level]
    set goal [dict get $::hold_goals $level]
    result [expr {$share <= $limit ? "PASS" : "FAIL"}] hold_buffer_area$suffix [format "%s%s (limit %.1f)" $text $detail $limit]
    result [expr {$share <= $goal ? "PASS" : "FAIL"}] hold_buffer_goal$suffix [format "%s (goal %.1f)" $text $goal]
}

# ----------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------
# The port registers of an interface are the first registers behind its
# inputs and the registers that drive its outputs, and their clock
# arrival is the reference that its neighbour is balanced to. Entries
# are {clock inputs outputs}.

set port_interfaces {
    ingress {core_clk  {ing_valid ing_data* ing_sop ing_eop ing_bytes* ing_queue* ing_hash*} {ing_ready}}
    tx0     {tool_clk0 {tx0_tready} {tx0_tdata* tx0_tkeep* tx0_tlast tx0_tuser tx0_tvalid}}
    tx1     {tool_clk1 {tx1_tready} {tx1_tdata* tx1_tkeep* tx1_tlast tx1_tuser tx1_tvalid}}
    tx2     {tool_clk2 {tx2_tready} {tx2_tdata* tx2_tkeep* tx2_tlast tx2_tuser tx2_tvalid}}
    tx3     {tool_clk3 {tx3_tready} {tx3_tdata* tx3_tkeep* tx3_tlast tx3_tuser tx3_tvalid}}
    apb     {apb_clk   {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}
                       {apb_prdata* apb_pready apb_pslverr}}
}

# Window of the port register arrival at each corner, in ps, nominal
# (mean of early and late). Each is the routed spread with 10 ps of
# margin either side, rounded out to 5 ps.
set port_windows {
    ingress {ss {285 340} tt {220 270} ff {185 230}}
    tx0     {ss { 95 130} tt { 70 105} ff { 60  90}}
    tx1     {ss { 95 135} tt { 70 105} ff { 60  90}}
    tx2     {ss { 90 125} tt { 65 100} ff { 55  85}}
    tx3     {ss { 95 130} tt { 70 105} ff { 55  90}}
    apb     {ss { 70 100} tt { 55  80} ff { 45  70}}
}

# Mean of early and late arrival of a clock's rising edge at a clock
# pin, or an empty string where that edge does not arrive.
proc edge_arrival {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Clock pins of the registers on a clock's rising edge, by instance.
# Macros and clock gates are no sinks of the tree.
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(fake|ICG)} [get_property $cell ref_name]]} continue
        dict set pins [get_full_name $cell] $pin
    }
    return $pins
}

# Port registers of one interface, as {instance {side pin}}: the
# endpoints of the paths from its inputs and the startpoints of the
# paths to its outputs. The walk goes by timing paths because the
# timer's fan-in walk of a netlist linked from Liberty stops at the
# partition boundary.
proc port_registers {registers inputs outputs} {
    set found {}
    foreach {side option names key} [list in -from $inputs Endpoint out -to $outputs Startpoint] {
        set ports [get_ports -quiet $names]
        if {![llength $ports]} continue
        with_output_to_variable text {report_checks -path_delay max $option $ports -group_path_count 100000 \
            -endpoint_path_count 20 -unique_paths_to_endpoint -format short}
        foreach {match name} [regexp -all -inline "$key: (\\S+)" $text] {
            if {[dict exists $registers $name]} {
                dict set found $name [list $side [dict get $registers $name]]
            }
        }
    }
    return $found
}

# ----------------------------------------------------------------------
# Hold paths of a register group
# ----------------------------------------------------------------------

# Worst hold path into or out of the cells whose clock pins match the
# patterns, as {slack startpoint endpoint_pin}, or empty without a path.
proc group_hold {patterns corner direction} {
    set cells {}
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend cells [get_cells -of_objects $pin]
                break
            }
        }
    }
    if {![llength $cells]} { return {} }
    set side [expr {$direction eq "into" ? "-to" : "-from"}]
    with_output_to_variable text {report_checks -path_delay min -scenes $corner $side $cells -group_path_count 1 -digits 1}
    set worst {}
    foreach block [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
        if {![regexp {^\s*(\S+)} $block -> start]} continue
        if {![regexp {\s[v^]\s+(\S+)\s+\([^)]*\)\s+\S+\s+data arrival time} $block -> end]} continue
        if {![regexp {(-?[0-9.]+)\s+slack} $block -> slack]} continue
        if {![llength $worst] || $slack < [lindex $worst 0]} { set worst [list $slack $start $end] }
    }
    return $worst
}

# ----------------------------------------------------------------------
# Skew schedule document
# ----------------------------------------------------------------------

# One simple RST table, each row a list of cells.
proc rst_table {header rows} {
    set widths {}
    foreach row [concat [list $header] $rows] {
        set index 0
        foreach cell $row {
            set width [string length $cell]
            if {[llength $widths] <= $index} {
                lappend widths $width
            } elseif {$width > [lindex $widths $index]} {
                lset widths $index $width
            }
            incr index
        }
    }
    set rule [join [lmap width $widths { string repeat = $width }] " "]
    set lines [list $rule]
    foreach row [concat [list $header] [list {}] $rows] {
        if {![llength $row]} {
            lappend lines $rule
            continue
        }
        set cells {}
        foreach cell $row width $widths { lappend cells [format "%-*s" $width $cell] }
        lappend lines [string trimright [join $cells " "]]
    }
    lappend lines $rule
    return [join $lines "\n"]
}

proc signed {value} { return [format "%+.1f" $value] }

# Writes doc/skew_schedule.rst from the figures of the flat routed top.
proc write_schedule_document {file schedule figures group_holds top_netlist partition_netlist} {
    set paths {
        banks       "R3 bank read to R4, and hold at ``wd_in``"
        links       "pointer chase: link write in and link read out"
        free_lists  "I3 bank choice to ``raddr_in``"
        bank_choice "best bank to the write pointer and free-list update"
        flow_flag   "I1 hash lookup to the flow flag"
        ingress_ctl "none; the ingress port window"
        ingress_hdr "none; the ingress port window"
    }
    set commit [exec git rev-parse --short HEAD]
    set top_date [clock format [file mtime $top_netlist] -format "%Y-%m-%d %H:%M" -gmt 1]
    set partition_date [clock format [file mtime $partition_netlist] -format "%Y-%m-%d %H:%M" -gmt 1]
    set core [dict get $figures core_clk]

    set rows {}
    set misses {}
    foreach entry $schedule {
        lassign $entry group target patterns
        set sinks [join [lmap pattern $patterns { string cat ``$pattern`` }] ", "]
        if {[dict exists $core offsets $group]} {
            lassign [dict get $core offsets $group] count offset
            set routed [signed $offset]
            set error [format "%.1f" [expr {abs($offset - $target)}]]
            if {abs($offset - $target) > 15.0} { lappend misses $group }
        } else {
            set count 0
            set routed "none"
            set error "n/a"
            lappend misses $group
        }
        lappend rows [list $group $sinks $count [signed $target] $routed $error [dict get $paths $group]]
    }
    set schedule_table [rst_table {Group Sinks Pins "Target (ps)" "Routed, SS (ps)" "Error (ps)" "Path served"} $rows]
    if {[llength $misses]} {
        set verdict "The groups [join $misses {, }] miss their target by more than 15 ps."
    } else {
        set verdict "Each lies within 15 ps of its target."
    }

    set rows {}
    foreach clock [lsort [dict keys $figures]] {
        set entry [dict get $figures $clock]
        if {![dict size $entry]} continue
        set limits [expr {$clock eq "core_clk" ? "595 and 100" : "350 and 80"}]
        set skew [expr {[dict exists $entry skew] ? [format %.1f [dict get $entry skew]] : "n/a"}]
        lappend rows [list ``$clock`` [dict get $entry sinks] [format %.1f [dict get $entry insertion]] $skew $limits]
    }
    set tree_table [rst_table {Clock Sinks "Insertion (ps)" "Skew (ps)" "Limit (ps)"} $rows]

    set rows {}
    foreach entry $schedule {
        set group [lindex $entry 0]
        foreach direction {into out} side {"into" "out of"} {
            set path [dict get $group_holds $group $direction]
            if {[llength $path]} {
                lassign $path slack start end
                lappend rows [list $group $side [signed $slack] ``$start`` ``$end``]
            } else {
                lappend rows [list $group $side "no path" "" ""]
            }
        }
    }
    set hold_table [rst_table {Group Side "Slack (ps)" Startpoint "Endpoint pin"} $rows]

    set text [string map [list \
        @COMMIT@ $commit @TOP_DATE@ $top_date @PARTITION_DATE@ $partition_date \
        @SCHEDULE@ $schedule_table @VERDICT@ $verdict @TREE@ $tree_table @HOLD@ $hold_table \
        @INSERTION@ [format %.1f [dict get $core insertion]] \
        @SKEW@ [format %.1f [dict get $core skew]]] [schedule_template]]
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

proc schedule_template {} {
    return {=========================
Top-Level Skew Schedule
=========================

.. contents::
   :local:
   :depth: 1

..
   Written by ``make skew-schedule-doc`` (scripts/check_targets.tcl and
   scripts/targets.tcl) from the final routed databases. Edit the
   template in scripts/targets.tcl, not this file.

1 Design
========

The top-level ``core_clk`` tree is built by the tree builder for the
registers of ``aspidiske``. Each of the 32 clock pins of the top's 20
memories (8 banks, 8 link and 4 free-list macros) is driven through a
clock gate of its own. The gates are taken off the clock net before the
tree is built and placed beside their memories. Afterwards each gate
gets a branch buffer of its own, fed from the tree net that lands its
memory nearest the target, and a buffer after the gate drives the
memory, with any delay buffers between the gate and the memory. Every
partition ``core_clk`` pin has a buffer of its own, fed over a net of its
own by a tap buffer on a tree net, and aimed at the mean arrival of the
top's own unscheduled sinks less the delay of the partition's own tree.
Once the top is routed, a trim stage resizes that tap and buffer until
the partition registers lie within 5 ps of the top's own sinks, and resizes
the skew buffers of a group more than 7.5 ps off its target. Register
groups with an offset get a chain of buffers on their leaf nets. Every
skew buffer is named ``skew_<group>`` and is held against later
resizing.

An offset is the mean arrival of a group's clock pins less the mean
arrival of all unscheduled ``core_clk`` sinks, nominal at SS, with the
partition registers counted flat. A positive offset is a late clock.
The flow sets the offsets on placement estimates, and the figures below
are measured on the routed netlists of both levels with their own
parasitics. The limits are the specification's.

The limits on the tree are listed below.

=============================================== ===========
Limit                                           Value
=============================================== ===========
Insertion delay of ``core_clk``, any sink, flat at most 595 ps
Skew outside the scheduled sinks, flat          at most 100 ps
Scheduled offset                                at most 150 ps
Routed offset against its target                within 15 ps
Insertion delay of ``tool_clk``, flat           at most 350 ps
Skew of ``tool_clk``, flat                      at most 80 ps
=============================================== ===========

2 Derivation
============

The targets were first set from the slack into and out of each group on
a trial tree at 888.8 ps, in which every memory had a branch of its own
and only the banks were scheduled. A late offset adds its value to the
setup slack into a group and takes it from the slack out of it, and does
the opposite to hold. The banks had setup to spare on both sides, but
their data inputs missed hold, so an early clock of -60 ps clears that
hold without buffers. The link macros close the pointer chase, whose
write into the macro and read out of it balance near +33 ps, so they run
35 ps late. The free-list bank choice was short on its output and runs
30 ps early, and the flow flag register takes +40 ps for the I1 lookup.

For the 1.2 GHz grade the schedule was derived again from release 2.1's
routed top timed at 833.3 ps, listed below with setup at SS. A uniform
loss of 55.5 ps on both sides leaves a group's balance point where it
was, so only the free lists moved: the paths into them were the worst
class of the top, and the paths out kept 62.5 ps, so they run at +60 ps
instead of +50 ps, at the cost of their input hold. No new group was
added, because every other failing class ends and starts in one group
or on unscheduled registers. The paths out of the bank choice end at the
free-list macros and are counted into the free lists.

============ ======== ========== ========== ===========================
Group        Offset   Setup in   Setup out  Decision at 833.3 ps
             (ps)     (ps)       (ps)
============ ======== ========== ========== ===========================
banks        -60      +215.5     +129.1     kept
links        +35      -3.4       -1.7       kept; the chase is within
free_lists   +50      -30.8      +62.5      moved to +60
bank_choice  -30      -21.7      see below  kept
flow_flag    +40      +105.1     +580.5     kept
============ ======== ========== ========== ===========================

Release 3.1 adds two groups that serve no path of the block's own. The
ingress port registers must lie within the windows of the integration
notes, section 2.1, whose ceilings stood 6 to 11 ps above the mean
register arrival at each corner on the release 3.1 tops. On the balanced
tree the control registers (``i0_valid``, ``i0_eop``, ``i0_queue``,
``expect_first``, ``ready_q`` and the core reset synchronizer's second
stage) sat up to 6.9 ps past the ceilings, and with those scheduled the
header registers (``i0_hash``, ``i0_bytes``) sat 1.0 ps past the ceiling
at FF. Each group runs at -20 ps, which keeps it inside its window at
the trim's 7.5 ps group window.

3 Schedule
==========

The routed schedule is listed below. The figures come from the final
netlists and SPEF of the top (written @TOP_DATE@ UTC) and of the
partition (@PARTITION_DATE@ UTC), read flat with the SS, TT and FF
libraries by the run ``make skew-schedule-doc`` at commit
``@COMMIT@``. Offsets are nominal at SS, and Pins counts the clock pins
of each group. @VERDICT@ The own target check reads the same offsets
against the mean of the top's own unscheduled sinks (``make
check-targets-aspidiske``), where the partition registers do not count.

@SCHEDULE@

4 Tree
======

The routed tree figures of the same run are listed below. Insertion
is the latest sink and skew the spread of the unscheduled sinks, both
nominal at SS and flat, partition registers included. The ``core_clk``
insertion is @INSERTION@ ps against 595 ps, and its skew outside the
scheduled sinks @SKEW@ ps against 100 ps.

@TREE@

5 Hold at FF
============

The worst hold path into and out of each scheduled group at FF in
functional mode, from the same run, is listed below. The slack is the
group's hold margin on that side. An early group loses hold on the
paths out of it and a late group on the paths into it. A path that ends
at an ``SI`` pin is a scan shift path, whose hold check the functional
constraints keep.

@HOLD@
}
}
