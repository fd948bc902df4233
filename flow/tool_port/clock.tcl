# ----------------------------------------------------------------------
# clock.tcl  Tool port clock trees and post-tree repair
# ----------------------------------------------------------------------

set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------
# The tree builder balances macros on a branch of their own, apart from
# the registers, which on ASAP7 has clocked macros well before their
# registers. The FIFO's write and read clocks are taken off here and
# hung on the register tree once it stands.

set macro_clocks {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set port [clock_port $iterm]
        if {$port eq ""} continue
        lappend macro_clocks [list $iterm $port]
        $iterm disconnect
        puts "clock: [$inst getName]/[[$iterm getMTerm] getName] off the $port tree"
    }
}

# ----------------------------------------------------------------------
# Early clock on the input port registers
# ----------------------------------------------------------------------
# Input budgets allow 0 ps of hold outside, counted from the register
# nearest the mean arrival, so every port register pays the derate
# spread of the whole tree in hold buffers. These registers are clocked
# a little early to cut that, within the sign-off bar on port skew.

# Registers whose D comes from an input port, through its port buffer
proc port_registers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend found {*}[port_registers [$output getNet]]
            }
        }
    }
    return $found
}

set port_clock_pins {}
foreach bterm [[block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    foreach inst [port_registers [$bterm getNet]] {
        lappend port_clock_pins [get_pins "[$inst getName]/CLK"]
    }
}
puts "clock: [llength $port_clock_pins] input port registers $port_register_offset ps early"
set_clock_latency $port_register_offset $port_clock_pins

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------

clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -max_skew $clock_max_skew \
    {*}[hook clock_tree_options]
unset_clock_latency $port_clock_pins

# ----------------------------------------------------------------------
# Macro clock pins onto the register tree
# ----------------------------------------------------------------------
# Each pin joins the nearest ungated leaf net of its own clock, so the
# macro is clocked with the registers that feed and read it.

# Clock port behind a tree buffer, through buffers only. Empty for a
# buffer behind a clock gate.
proc tree_port {inst} {
    while {[string match BUF* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm A] getNet]
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set inst ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
        }
        if {$inst eq ""} { return "" }
    }
    return ""
}

foreach entry $macro_clocks {
    lassign $entry iterm port
    lassign [$iterm getAvgXY] placed pin_x pin_y
    set best ""
    set best_distance 0
    foreach net [[block] getNets] {
        set driver ""
        set sinks 0
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            } elseif {[is_register [$candidate getInst]] && [[$candidate getMTerm] getName] eq "CLK"} {
                incr sinks
            }
        }
        if {$driver eq "" || $sinks == 0} continue
        if {[tree_port [$driver getInst]] ne $port} continue
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { fail "no leaf net of $port for [[$iterm getInst] getName]" }
    $iterm connect $best
    puts [format "clock: %s/%s on %s, %.1f um from its driver" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] [microns $best_distance]]
}

# ----------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------
# Port delays count from the mean register arrival once the tree is
# built, so the constraints are read again here.

read_tree_constraints $sdc {estimate_parasitics -placement}

report_clock_trees $folder/tree_before_repair.rpt

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

detailed_placement
check_placement -verbose

connect_supplies
check_constrained
check_macros $macro_halo
check_supply_pins
check_hold_share $hold_area_limit
