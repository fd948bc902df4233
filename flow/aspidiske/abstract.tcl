# ----------------------------------------------------------------------
# abstract.tcl  Tool port abstract and timing views for the top
# ----------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set build    $::env(FLOW_BUILD)
set view     $::env(ABSTRACT_VIEW)
set source   $build/tool_port/detail/tool_port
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
    foreach flavor {LVT RVT SLVT} {
        foreach library [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavor}_${corner}_nldm_2*.lib*]] {
            read_liberty $library
        }
    }
    # The crossing FIFO macro has one view, derated in the constraints.
    read_liberty [macro_lib fakeregfile_64x64]
    read_db $source.odb

    # ------------------------------------------------------------------
    # Constraints without the input driver
    # ------------------------------------------------------------------
    # A driving cell on core_clk would be counted into every arc of the
    # model (about 25 ps on this kit), and the top adds its own driver.

    set channel [open constraints/tool_port.func.sdc]
    set lines [split [read $channel] "\n"]
    close $channel
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\y}]
    set sdc $folder/tool_port_[string tolower $corner].sdc
    set channel [open $sdc w]
    puts $channel [join $kept "\n"]
    close $channel

    read_sdc $sdc
    source $rc_script
    estimate_parasitics -placement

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
