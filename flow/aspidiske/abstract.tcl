# ----------------------------------------------------------------------
# abstract.tcl  Tool port abstract and timing views for the top
# ----------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build    $::env(FLOW_BUILD)
set view     $::env(ABSTRACT_VIEW)
set stage    $::env(ABSTRACT_STAGE)
set source   $build/tool_port/$stage/tool_port
set folder   $build/tool_port/abstract

source $flow_dir/common/settings.tcl
source $flow_dir/common/design.tcl
file mkdir $folder

# ----------------------------------------------------------------------
# Views of one corner
# ----------------------------------------------------------------------
# Every view is written in a session that holds one corner only, because
# with several loaded the fast view takes the slow clock to output.

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef [macro_lef fakeregfile_64x64]

if {$view eq "lef"} {
    read_db $source.odb
    write_abstract_lef -bloat_occupied_layers $folder/tool_port.lef
    puts "abstract: $folder/tool_port.lef"
} else {
    set corner [string toupper $view]
    switch $corner {
        SS { set libraries $slow_libs }
        FF { set libraries $fast_libs }
        default {
            set libraries {}
            foreach flavor {LVT RVT SLVT} {
                lappend libraries {*}[lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavor}_${corner}_nldm_2*.lib*]]
            }
        }
    }
    foreach library $libraries {
        read_liberty $library
    }
    # The crossing FIFO macro has one view, derated in the constraints.
    read_liberty [macro_lib fakeregfile_64x64]
    read_db $source.odb

    # ------------------------------------------------------------------
    # Constraints without the input driver
    # ------------------------------------------------------------------
    # A driving cell on core_clk would be counted into every arc of the
    # model (about 25 ps on this kit), and the top adds its own driver.

    set channel [open $::env(ABSTRACT_SDC)]
    set lines [split [read $channel] "\n"]
    close $channel
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\y}]
    set sdc $folder/tool_port_[string tolower $corner].sdc
    set channel [open $sdc w]
    puts $channel [join $kept "\n"]
    close $channel

    # The routed partition is timed on its own extracted wires with its
    # built trees, so the model carries the clock tree delay of core_clk
    # and tool_clk. The placed one has ideal clocks and estimated wires.
    read_sdc $sdc
    if {$stage eq "final"} {
        set_propagated_clock [all_clocks]
        read_spef $source.spef
    } else {
        source $rc_script
        estimate_parasitics -placement
    }

    # ------------------------------------------------------------------
    # Timing model
    # ------------------------------------------------------------------

    set name tool_port_[string tolower $corner]
    write_timing_model -library_name $name -cell_name tool_port $folder/$name.lib

    # The raw reset pins reach only reset synchronizers and the tx_tvalid
    # gate, but the model writes the synchronizers' recovery and removal
    # checks as setup and hold checks, which the top cannot launch from
    # an unclocked reset port. They are written back as what they are.
    set channel [open $folder/$name.lib]
    set lines [split [read $channel] "\n"]
    close $channel
    set pin ""
    set channel [open $folder/$name.lib w]
    foreach line $lines {
        regexp {^\s*pin\("([^"]+)"\)} $line -> pin
        if {$pin in {core_rst_n tool_rst_n}} {
            set line [string map {setup_rising recovery_rising hold_rising removal_rising} $line]
        }
        puts $channel $line
    }
    close $channel
    puts "abstract: $folder/$name.lib"
}
