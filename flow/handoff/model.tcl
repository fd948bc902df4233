# ----------------------------------------------------------------------
# model.tcl  Timing model of one level at one corner
# ----------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level    $::env(HANDOFF_LEVEL)
set corner   $::env(HANDOFF_CORNER)
set build    $::env(FLOW_BUILD)
set source   $::env(HANDOFF_SOURCE)/$level
set folder   $::env(HANDOFF_FOLDER)

source $flow_dir/common/settings.tcl
source $flow_dir/common/design.tcl
source $flow_dir/$level/setup.tcl
file mkdir $folder

# ----------------------------------------------------------------------
# Libraries of the one corner
# ----------------------------------------------------------------------
# The model is written in a session that holds this corner only, because
# with several loaded the fast model takes the slow clock to output.

switch $corner {
    ss { set libraries $slow_libs }
    ff { set libraries $fast_libs }
    tt {
        set libraries {}
        foreach flavor {LVT RVT SLVT} {
            lappend libraries {*}[lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavor}_TT_nldm_2*.lib*]]
        }
    }
    default { error "no corner $corner" }
}

# The kit's macros have one view. The top reads the partition's handed-off
# model of the same corner.
foreach macro $macros {
    if {[info exists partition] && $macro eq $partition} {
        lappend libraries $build/handoff/$macro/${macro}_$corner.lib
    } else {
        lappend libraries $platform_dir/lib/NLDM/$macro.lib
    }
}
foreach library $libraries {
    read_liberty $library
}
read_db $source.odb

# ----------------------------------------------------------------------
# Constraints without the input driver
# ----------------------------------------------------------------------
# A driving cell on a clock port is counted into every arc of the model
# (about 25 ps on this kit), and the level above adds its own driver.

set channel [open constraints/$level.func.sdc]
set lines [split [read $channel] "\n"]
close $channel
set drivers [lsearch -all -inline -regexp $lines {^\s*set_driving_cell\y}]
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\y}]
set sdc $folder/model_$corner.sdc
set channel [open $sdc w]
puts $channel [join $kept "\n"]
close $channel

# Routed level on its extracted wires with its built trees, read as the
# flow's final stage reads it: scan_en released, so that one model holds
# the shift arcs of the scan ports beside the functional ones, and port
# budgets counted from the mean clock arrival.
read_tree_constraints $sdc [list read_spef $source.spef]

# ----------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------

set name ${level}_$corner
write_timing_model -library_name $name -cell_name $level $folder/$name.lib

# The raw resets reach only reset synchronizers and handshake gates, and
# the model writes the synchronizers' recovery checks as setup and hold
# checks, which the level above cannot launch from an unclocked reset
# port. They are written back as recovery and removal.
set channel [open $folder/$name.lib]
set lines [split [read $channel] "\n"]
close $channel
set pin ""
set channel [open $folder/$name.lib w]
foreach line $lines {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^(core|apb|tool)_rst_n\d*$} $pin]} {
        set line [string map {setup_rising recovery_rising hold_rising removal_rising} $line]
    }
    puts $channel $line
}
close $channel
puts "handoff: $folder/$name.lib"

# ----------------------------------------------------------------------
# Clock arrival and port paths of the full level
# ----------------------------------------------------------------------
# With the input drivers back, as the level is timed in its flow. The
# clock arrival goes into the handed-off constraints, and the port paths
# are compared with the model read back.

foreach line $drivers {
    eval $line
}

# Port budgets count from the register nearest the mean arrival, with
# its late arrival in setup checks and its early one in hold checks.
# Both are kept, since the level above has no such register to name.
set lines {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set early 0.0
    set late 0.0
    set words [at_mean_arrival $name]
    if {[llength $words] == 4} {
        with_output_to_variable text {report_arrival -digits 3 [lindex $words 3]}
        foreach {match clock_name rise fall} [regexp -all -inline {\((\S+) \^\) r (-?\d+\.\d+):(-?\d+\.\d+)} $text] {
            if {$clock_name eq $name} {
                set early $rise
                set late $fall
            }
        }
    }
    lappend lines [format "%-22s %.1f" early_$name $early]
    lappend lines [format "%-22s %.1f" late_$name $late]
}
foreach {side key} {max setup min hold} {
    foreach {from to label} [list [all_inputs] {} inputs {} [all_outputs] outputs] {
        set options [list -path_delay $side -group_path_count 1]
        if {$from ne ""} { lappend options -from $from }
        if {$to ne ""} { lappend options -to $to }
        set slacks [lmap path [find_timing_paths {*}$options] { get_property $path slack }]
        set slack [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}]
        lappend lines [format "%-22s %s" ${key}_${label}_ps $slack]
    }
}
lappend lines [format "%-22s %.1f" setup_ps [worst_slack -max]]
lappend lines [format "%-22s %.1f" hold_ps [worst_slack -min]]
set channel [open $folder/full_$corner.txt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
