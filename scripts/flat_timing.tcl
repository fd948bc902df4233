# ----------------------------------------------------------------------
# flat_timing.tcl  Flat setup and hold across the hierarchy
# ----------------------------------------------------------------------

set script_dir [file dirname [file normalize [info script]]]
set level      $::env(FLAT_LEVEL)
set mode       $::env(FLAT_MODE)
set build      $::env(FLAT_BUILD)
set platform   $::env(PLATFORM_DIR)

# A design built on a level, such as an ECO, keeps files named after the
# level in a build folder of its own.
set design $level
if {[info exists ::env(FLAT_DESIGN)] && $::env(FLAT_DESIGN) ne ""} {
    set design $::env(FLAT_DESIGN)
}

source $script_dir/targets.tcl

proc level_file {level kind default} {
    set key FLAT_[string toupper $kind]_$level
    if {[info exists ::env($key)]} { return $::env($key) }
    return $default
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------
# The top reads each hardened partition's own netlist and SPEF, one
# SPEF copy for every instance.

set partitions {}
if {$level eq "aspidiske"} { set partitions {tool_port} }

set missing 0
foreach name [concat $partitions $level] {
    set final $build/[expr {$name eq $level ? $design : $name}]/final
    dict set netlists $name [level_file $name netlist $final/$name.v]
    dict set parasitics $name [level_file $name spef $final/$name.spef]
    foreach file [list [dict get $netlists $name] [dict get $parasitics $name]] {
        if {![file exists $file]} {
            result FAIL input "no file $file"
            incr missing
        }
    }
}
# The functional mode has a file for each grade (FLAT_GRADE empty for
# 1.125 GHz, _1200 for 1.2 GHz). Scan shift is the same at both.
set grade [expr {[info exists ::env(FLAT_GRADE)] ? $::env(FLAT_GRADE) : ""}]
set sdc constraints/$level[expr {$mode eq "func" ? $grade : ""}].$mode.sdc
if {![file exists $sdc]} {
    result FAIL input "no constraints $sdc"
    incr missing
}
# A level with partitions adds their crossing bounds, mapped onto its
# own clocks, since the flat netlist holds the partitions' crossings.
set flat_sdc {}
if {[llength $partitions]} {
    set flat_sdc constraints/$level$grade.flat.sdc
    if {![file exists $flat_sdc]} {
        result FAIL input "no partition crossing constraints $flat_sdc"
        incr missing
    }
}
if {$missing} { finish_checks }

# ----------------------------------------------------------------------
# Libraries by corner
# ----------------------------------------------------------------------
# The macros have a typical view only, which serves both corners under
# the derates of the SDC.

# Each fast library is the twin of a slow one, so that both corners
# read the same cell versions.

define_corners ss ff
foreach flavor {LVT RVT SLVT} {
    foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_SS_nldm_2*.lib*]] {
        read_liberty -corner ss $library
        read_liberty -corner ff [string map {_SS_ _FF_} $library]
    }
}
foreach corner {ss ff} {
    foreach macro {fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64} {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

# ----------------------------------------------------------------------
# Netlists, constraints and parasitics
# ----------------------------------------------------------------------

foreach name [concat $partitions $level] {
    read_verilog [dict get $netlists $name]
}
link_design $level
puts "netlist [dict get $netlists $level], parasitics [dict get $parasitics $level], mode $mode"

# Timer options that one tool has stand in its hook file
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    source $::env(FLOW_HOOKS)
}
if {[info procs hook_flat_timing_options] ne ""} {
    hook_flat_timing_options
    puts "NOTE $mode$grade/options                 hook_flat_timing_options applied"
}
read_sdc $sdc
if {$flat_sdc ne ""} { read_sdc $flat_sdc }
set_propagated_clock [all_clocks]

read_spef [dict get $parasitics $level]
foreach partition $partitions {
    foreach cell [get_cells -filter "ref_name == $partition"] {
        read_spef -path [get_full_name $cell] [dict get $parasitics $partition]
        puts "parasitics [get_full_name $cell]: [dict get $parasitics $partition]"
    }
}

# Port delays count from the mean register arrival of the built tree,
# which the constraints find only when read again with it in place.
set ::clock_tree_built 1
read_sdc $sdc
if {$flat_sdc ne ""} { read_sdc $flat_sdc }
set_propagated_clock [all_clocks]

# A stale or foreign SPEF leaves nets without parasitics, which would
# time them as ideal wires. Drivers of nets without loads are passed by.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set object [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
    if {$object eq ""} continue
    set net [expr {[string first / $name] >= 0 ? [get_nets -quiet -of_objects $object] : [get_nets -quiet $name]}]
    if {$net eq ""} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads]} { lappend bare $name }
}
if {[llength $bare]} {
    result FAIL $mode$grade/parasitics "[llength $bare] loaded nets without parasitics, first [lindex $bare 0]"
} else {
    result PASS $mode$grade/parasitics "every loaded net annotated"
}

# ----------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------

foreach corner {ss ff} {
    foreach {check path_delay} {setup max hold min} {
        set slack [worst_slack -$path_delay -corner $corner]
        set status [expr {$slack >= 0 ? "PASS" : "FAIL"}]
        result $status $mode$grade/$corner/$check [format "worst slack %.1f ps" $slack]
        if {$slack < 0} {
            with_output_to_variable paths {report_checks -path_delay $path_delay -corner $corner -group_path_count 3 -digits 1}
            puts $paths
        }
    }
}

# ----------------------------------------------------------------------
# Clock trees through the partitions
# ----------------------------------------------------------------------
# Insertion and skew are read in functional mode only, at SS.

if {$mode eq "func"} {
    set schedule {}
    if {[file exists flow/$level/skew_schedule.tcl]} {
        source flow/$level/skew_schedule.tcl
        set schedule $skew_schedule
    }
    set clock_limits {core_clk {595.0 100.0}}
    foreach clock [lsort [lmap object [all_clocks] { get_name $object }]] {
        if {[dict exists $clock_limits $clock]} {
            lassign [dict get $clock_limits $clock] insertion skew
        } elseif {[string match tool_clk* $clock]} {
            lassign {350.0 80.0} insertion skew
        } else {
            continue
        }
        check_clock $clock $insertion $skew [expr {$clock eq "core_clk" ? $schedule : {}}]
    }
}

finish_checks
