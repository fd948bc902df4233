# ----------------------------------------------------------------------
# check_targets.tcl  Layout targets that sign-off does not judge
# ----------------------------------------------------------------------

set script_dir [file dirname [file normalize [info script]]]
set flow_dir   [file dirname $script_dir]/flow
set level      $::env(CHECK_LEVEL)
set build      $::env(CHECK_BUILD)

# A design built on a level, such as an ECO, has a build folder of its
# own that holds files named after the level.
set design $level
if {[info exists ::env(CHECK_DESIGN)] && $::env(CHECK_DESIGN) ne ""} {
    set design $::env(CHECK_DESIGN)
}

source $script_dir/targets.tcl
foreach part {settings design} {
    source $flow_dir/common/$part.tcl
}

# ----------------------------------------------------------------------
# Hold buffers and port registers by corner and mode
# ----------------------------------------------------------------------
# A session of its own for each mode, on the flat routed netlists with
# their parasitics, as the flat timing check reads them. A case folder
# may hold the level's netlist or SPEF in place of the final ones.

if {[info exists ::env(CHECK_MODE)] && $::env(CHECK_MODE) ne ""} {
    set mode $::env(CHECK_MODE)
    set ::env(FLOW_BUILD) $build
    set ::env(FLOW_LEVEL) $level
    source $flow_dir/$level/setup.tcl
    set partitions [lsearch -all -inline $macros tool_port]
    set folder [expr {[info exists ::env(CHECK_FOLDER)] ? $::env(CHECK_FOLDER) : ""}]

    # inputs
    set missing 0
    foreach name [concat $partitions $level] {
        foreach kind {v spef} {
            set file $build/[expr {$name eq $level ? $design : $name}]/final/$name.$kind
            if {$name eq $level && $folder ne "" && [file exists $folder/$name.$kind]} {
                set file $folder/$name.$kind
            }
            dict set inputs $name $kind $file
            if {![file exists $file]} {
                result FAIL input "no file $file"
                incr missing
            }
        }
    }
    set mode_sdc [list constraints/$level.$mode.sdc]
    if {[llength $partitions]} { lappend mode_sdc constraints/$level.flat.sdc }
    foreach file $mode_sdc {
        if {![file exists $file]} {
            result FAIL input "no constraints $file"
            incr missing
        }
    }
    if {$missing} { finish_checks }
    puts "netlist [dict get $inputs $level v], parasitics [dict get $inputs $level spef], mode $mode"

    # libraries, each corner the twin of the slow one
    define_corners {*}$check_corners
    foreach library $slow_libs {
        foreach corner $check_corners {
            set twin [string map [list _SS_ _[string toupper $corner]_] $library]
            if {![file exists $twin]} {
                result FAIL input "no $corner library $twin"
                finish_checks
            }
            read_liberty -corner $corner $twin
        }
    }
    foreach corner $check_corners {
        foreach macro [lsearch -all -inline $macros fake*] {
            read_liberty -corner $corner [macro_lib $macro]
        }
    }

    # netlists, constraints and parasitics
    foreach name [concat $partitions $level] {
        read_verilog [dict get $inputs $name v]
    }
    link_design $level

    # timer options of the tool, as the flat timing check sets them
    if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
        source $::env(FLOW_HOOKS)
    }
    hook flat_timing_options

    foreach file $mode_sdc { read_sdc $file }
    set_propagated_clock [all_clocks]
    read_spef [dict get $inputs $level spef]
    foreach partition $partitions {
        foreach cell [get_cells -filter "ref_name == $partition"] {
            read_spef -path [get_full_name $cell] [dict get $inputs $partition spef]
        }
    }

    # Port delays count from the built tree's mean arrival, which the
    # constraints find only when read again with the tree in place.
    set ::clock_tree_built 1
    foreach file $mode_sdc { read_sdc $file }
    set_propagated_clock [all_clocks]

    # hold buffers and hold slack
    set hold_folders [list $build/$level/* $build/$design/*]
    if {$folder ne ""} { lappend hold_folders $folder }
    lassign [listed_hold_buffers $hold_folders] hold_lists hold_names
    set shares [hold_cell_shares $hold_buffer_pattern $hold_names $partitions]
    set hold_share [read_hold_share $shares]
    set with {}
    foreach corner $check_corners {
        dict set with $corner [worst_slack -min -scene $corner]
    }

    # port registers, in functional mode at levels with a port reference
    if {$mode eq "func" && $level eq "aspidiske"} {
        foreach {interface entry} $port_interfaces {
            lassign $entry clock port_inputs port_outputs
            set registers [register_clock_pins $clock]
            set found [port_registers $registers $port_inputs $port_outputs]
            if {![dict size $found]} {
                result FAIL ports/$interface "no port register on $clock"
                continue
            }
            foreach corner $check_corners {
                set all {}
                foreach pin [dict values $registers] {
                    set time [edge_arrival $pin $clock $corner]
                    if {$time ne ""} { lappend all $time }
                }
                set sides {in {} out {}}
                set arrivals {}
                foreach {instance side_pin} $found {
                    lassign $side_pin side pin
                    set time [edge_arrival $pin $clock $corner]
                    if {$time eq ""} {
                        result FAIL ports/$interface/$corner "no arrival of $clock at $instance"
                        continue
                    }
                    dict lappend sides $side $time
                    lappend arrivals [list $instance $time]
                }
                # the latest and earliest registers, to trace a miss by
                set order [lsort -real -index 1 $arrivals]
                foreach {label part} [list latest [lreverse [lrange $order end-2 end]] earliest [lrange $order 0 2]] {
                    note ports/$interface/$corner/$label [join [lmap entry $part {
                        format "%s %.1f" {*}$entry
                    }] ", "]
                }
                set times [concat [dict get $sides in] [dict get $sides out]]
                if {![llength $times]} continue
                set low [tcl::mathfunc::min {*}$times]
                set high [tcl::mathfunc::max {*}$times]
                set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
                set reference [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
                set detail [format "%d in, %d out, %.1f to %.1f ps, mean %.1f; all %d registers %.1f" \
                    [llength [dict get $sides in]] [llength [dict get $sides out]] $low $high $mean [llength $all] $reference]
                if {![dict exists $port_windows $interface $corner]} {
                    result FAIL ports/$interface/$corner "$detail, no window in targets.tcl"
                    continue
                }
                lassign [dict get $port_windows $interface $corner] floor ceiling
                set status [expr {$low >= $floor && $high <= $ceiling ? "PASS" : "FAIL"}]
                result $status ports/$interface/$corner "$detail (window $floor to $ceiling)"
            }
        }
    }

    # worst hold path of each scheduled group at FF, for the schedule document
    set document [expr {[info exists ::env(CHECK_SCHEDULE_DOC)] ? $::env(CHECK_SCHEDULE_DOC) : ""}]
    set schedule {}
    if {$document ne ""} {
        source $flow_dir/$level/skew_schedule.tcl
        set schedule $skew_schedule
        set group_holds {}
        foreach entry $schedule {
            lassign $entry group target patterns
            foreach direction {into out} {
                dict set group_holds $group $direction [group_hold $patterns ff $direction]
            }
        }
    }

    foreach corner $check_corners {
        if {$hold_share eq ""} break
        hold_share_results $hold_share $shares $level /$mode/$corner \
            [format ", the same in every corner and mode, worst hold slack %+.1f ps in this one" [dict get $with $corner]]
    }

    # A session without a timed hold path reads an infinite slack.
    set slack [dict get $with ff]
    set floor [dict get $hold_floors $level]
    if {![string is double -strict $slack] || abs($slack) >= 1e29} {
        result FAIL hold_floor/$mode/ff "no hold path timed at ff"
    } else {
        result [expr {$slack >= $floor ? "PASS" : "FAIL"}] hold_floor/$mode/ff \
            [format "worst hold slack %+.1f ps (at least %+.1f)" $slack $floor]
    }

    # schedule document, from the routed figures
    if {$document ne "" && [catch {
        set figures {}
        foreach clock [lsort [lmap object [all_clocks] { get_name $object }]] {
            if {$clock ne "core_clk" && ![string match tool_clk* $clock]} continue
            dict set figures $clock [clock_figures $clock [expr {$clock eq "core_clk" ? $schedule : {}}]]
        }
        write_schedule_document $document $schedule $figures $group_holds \
            [dict get $inputs $level v] [dict get $inputs tool_port v]
    } message]} {
        puts $::errorInfo
        result FAIL schedule_document "not written: $message"
    } elseif {$document ne ""} {
        puts "schedule document written: $document"
    }

    finish_checks
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

if {[info exists ::env(CHECK_FOLDER)]} {
    set folder $::env(CHECK_FOLDER)
} else {
    set stage [latest_stage $build $design $level.odb]
    if {$stage eq ""} {
        result FAIL input "no database of $level under $build/$design"
        finish_checks
    }
    set folder $build/$design/$stage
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
# earlier stages count too, for the buffers that are still placed, and
# so do those of the level that a design was built on.
lassign [listed_hold_buffers [list $build/$level/* $build/$design/* $folder]] hold_lists hold_names
if {[llength $hold_lists]} {
    set hold_source "listed by the flow ([llength $hold_lists] lists) or named by its pattern"
} else {
    set hold_source "named by the flow's pattern, no hold_buffers.txt"
}
set hold_pattern [expr {[info exists hold_buffer_pattern] ? $hold_buffer_pattern : {^hold}}]

set cells 0
set slvt 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
    if {[regexp {^(TAPCELL|FILLER|FILL|DECAP)} $name]} continue
    incr cells
    if {[string match *_SL $name]} { incr slvt }
}

set slvt_share [expr {100.0 * $slvt / $cells}]
limit_result slvt_share $slvt_share 28.0 "% of $cells cells ($slvt SLVT)"

set shares [hold_cell_shares $hold_pattern $hold_names $partitions]
set hold_share [read_hold_share $shares]
if {$hold_share ne ""} {
    hold_share_results $hold_share $shares $level "" ", $hold_source, one figure for every corner and mode"
}

# ----------------------------------------------------------------------
# Clock gating
# ----------------------------------------------------------------------
# A clock pin counts as gated when the walk back from it, through
# buffers and inverters, ends at a clock gate. Every flop behind a gate
# counts toward the level's floor, and every memory clock pin must be
# behind one.

proc clock_gate_behind {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$net ne "NULL" && $step < 64} {incr step} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return $driver }
        if {![regexp {^(BUF|INV|HB)} $master]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set gated_floor {tool_port 3980 aspidiske 6682}
set flops 0
set gated 0
set memory_pins 0
set ungated_memory_pins {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
        incr flops
        if {[clock_gate_behind [$inst findITerm CLK]] ne ""} { incr gated }
    } elseif {[string match fake* [$master getName]]} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
            incr memory_pins
            if {[clock_gate_behind $iterm] eq ""} {
                lappend ungated_memory_pins [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
}
set floor [dict get $gated_floor $level]
result [expr {$gated >= $floor ? "PASS" : "FAIL"}] clock_gating \
    [format "%d of %d flops behind a clock gate (%.1f%%), at least %d" $gated $flops [expr {$flops ? 100.0 * $gated / $flops : 0.0}] $floor]
if {!$memory_pins} {
    result FAIL memory_clock_gates "no memory clock pin found"
} elseif {[llength $ungated_memory_pins]} {
    result FAIL memory_clock_gates "[llength $ungated_memory_pins] of $memory_pins memory clock pins not driven through a gate, first [lindex $ungated_memory_pins 0]"
} else {
    result PASS memory_clock_gates "all $memory_pins memory clock pins driven through a gate"
}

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
