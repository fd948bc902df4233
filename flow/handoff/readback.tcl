# ----------------------------------------------------------------------
# readback.tcl  Handed-off views of one level read as a consumer
# ----------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level    $::env(HANDOFF_LEVEL)
set folder   $::env(HANDOFF_FOLDER)
set session  $folder/readback

source $flow_dir/common/settings.tcl
file mkdir $session
set record {}

proc note {key value} {
    lappend ::record [format "%-26s %s" $key $value]
    puts [format "readback: %-26s %s" $key $value]
}

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

read_lef $tech_lef
read_lef $folder/$level.lef
set master [[ord::get_db] findMaster $level]
set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
    } else {
        lappend signals [$mterm getName]
    }
}
set layers {}
foreach box [$master getObstructions] {
    dict incr layers [[$box getTechLayer] getName]
}
note lef_size_um "[expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}]"
note lef_signal_pins [llength $signals]
note lef_supply_pins [lsort $supplies]
note lef_obstruction_layers [lsort [dict keys $layers]]

# ----------------------------------------------------------------------
# Libraries of each corner
# ----------------------------------------------------------------------
# The kit's cells give the input drivers that the constraints name, and
# the kit's macros the derates.

set corners {ss tt ff}
dict set libraries ss $slow_libs
dict set libraries ff $fast_libs
set typical {}
foreach flavor {LVT RVT SLVT} {
    lappend typical {*}[lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavor}_TT_nldm_2*.lib*]]
}
dict set libraries tt $typical

set macro_libs [lmap macro {fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64} { macro_lib $macro }]
foreach corner $corners {
    set model $folder/${level}_$corner.lib
    foreach library [dict get $libraries $corner] {
        read_liberty $library
    }
    read_liberty $model
    dict lappend libraries $corner {*}$macro_libs $model
    set cell [get_lib_cells ${level}_$corner/$level]
    note liberty_${corner}_pins [llength [get_lib_pins -of_objects $cell]]
}
foreach library $macro_libs {
    read_liberty $library
}

# ----------------------------------------------------------------------
# One instance of the level
# ----------------------------------------------------------------------
# The level stands alone in a wrapper whose ports carry its pin names,
# as it would stand in the consumer's netlist.

set die "0 0 [$master getWidth] [$master getHeight]"
set def $session/wrapper.def
set channel [open $def w]
puts $channel "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN ${level}_wrapper ;"
puts $channel "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( [$master getWidth] [$master getHeight] ) ;"
puts $channel "COMPONENTS 1 ;\n- u_$level $level + PLACED ( 0 0 ) N ;\nEND COMPONENTS"
puts $channel "PINS [llength $signals] ;"
foreach name $signals {
    set direction [[$master findMTerm $name] getIoType]
    puts $channel "- $name + NET $name + DIRECTION $direction + USE SIGNAL ;"
}
puts $channel "END PINS\nNETS [llength $signals] ;"
foreach name $signals {
    puts $channel "- $name ( PIN $name ) ( u_$level $name ) ;"
}
puts $channel "END NETS\nEND DESIGN"
close $channel
read_def $def

# ----------------------------------------------------------------------
# Modes and scenes
# ----------------------------------------------------------------------

# The functional mode of each grade and the shift mode, which is the same
# at both grades. The models serve both grades: their arcs do not depend
# on the period.
set modes [dict create \
    func       $folder/$level.func.sdc \
    func_1200  $folder/${level}_1200.func.sdc \
    shift      $folder/$level.shift.sdc]
dict for {mode file} $modes {
    read_sdc -mode $mode $file
    note sdc_${mode}_clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $libraries $corner]
    }
}

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------

# Late budgets hold the arrival at SS and early ones that at FF, so
# setup is read at SS and hold at FF.
foreach mode [dict keys $modes] {
    note setup_ps_${mode}_ss [format %.1f [worst_slack -max -scene ${mode}_ss]]
    note hold_ps_${mode}_ff [format %.1f [worst_slack -min -scene ${mode}_ff]]
    foreach {side corner} {max ss min ff} {
        with_output_to_variable report {report_checks -scene ${mode}_$corner -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 1}
        set channel [open $session/${mode}_${side}_$corner.rpt w]
        puts $channel $report
        close $channel
    }
    with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -no_clock}
    set channel [open $session/${mode}_check_setup.rpt w]
    puts $channel $report
    close $channel
    note unconstrained_$mode [regexp -all -line {^\s*\S+$} $report]
}

set channel [open $folder/readback.txt w]
puts $channel [join $record "\n"]
close $channel
