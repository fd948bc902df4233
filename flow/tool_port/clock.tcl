# ----------------------------------------------------------------------
# clock.tcl  Tool port clock trees and post-tree repair
# ----------------------------------------------------------------------

set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------
# Macro clock gates off the tree
# ----------------------------------------------------------------------
# Each FIFO clock pin hangs on a clock gate of its own. The tree builder
# would balance the gates on a branch of their own, apart from the
# registers, which on ASAP7 has clocked macros well before their
# registers. The gates' clock pins are taken off here and hung on the
# register tree once it stands, so the macro stays on its gated clock.

set macro_gates {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set port [clock_port $iterm]
        if {$port eq ""} continue
        set gate ""
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} { set gate [$candidate getInst] }
        }
        set name [$inst getName]/[[$iterm getMTerm] getName]
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
            fail "$name is not clocked through a gate"
        }
        set gate_clock [$gate findITerm CLK]
        if {[clock_port $gate_clock] ne $port} { fail "the gate of $name is on another clock" }
        lappend macro_gates [list $gate_clock $port]
        $gate_clock disconnect
        puts "clock: [$gate getName] ($name) off the $port tree"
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
# Macro clock gates onto the register tree
# ----------------------------------------------------------------------
# Each gate joins the nearest ungated leaf net of its own clock, so the
# macro is clocked with the registers that feed and read it, one gate
# delay late.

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

# Nets of one clock's tree within reach of a pin, nearest first, as
# {net distance leaf} entries
proc tree_nets_near {port iterm reach} {
    lassign [$iterm getAvgXY] placed pin_x pin_y
    set found {}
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
        if {$driver eq "" || [tree_port [$driver getInst]] ne $port} continue
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance > [dbu $reach]} continue
        lappend found [list $net $distance [expr {$sinks > 0}]]
    }
    return [lsort -integer -index 1 $found]
}

foreach entry $macro_gates {
    lassign $entry iterm port
    set best ""
    foreach candidate [tree_nets_near $port $iterm 1000] {
        lassign $candidate net distance leaf
        if {$leaf} {
            set best $net
            set best_distance $distance
            break
        }
    }
    if {$best eq ""} { fail "no leaf net of $port for [[$iterm getInst] getName]" }
    $iterm connect $best
    puts [format "clock: %s/%s on %s, %.1f um from its driver" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] [microns $best_distance]]
}

# ----------------------------------------------------------------------
# Gate landings
# ----------------------------------------------------------------------
# On a leaf, a macro is clocked one gate delay after its registers,
# which cost about 200 more hold buffers on its data pins. Each gate
# moves to the tree net within reach that lands its macro pin nearest
# the mean register arrival of its clock, an early landing scoring
# better than a late one. Arrivals are nominal at SS.

set_propagated_clock [all_clocks]
unset_timing_derate

proc mean_register_arrival {port} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $port -clock_pins] {
        if {[regexp {^(ICG|fake)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$total / $count}]
}

# An ICGx1 alone takes about 190 ps at SS into the macro's 25 fF clock
# pin, so a buffer beside the macro drives it, in the size that lands
# best. The gate and that buffer take longer than the shallow tool_clk
# tree: from its root net the FIFO read pin landed 51.5 ps late and set
# the clock's skew, so the clock port's own net is tried as well.
set landing_lines {}
foreach entry $macro_gates {
    lassign $entry iterm port
    set gate [get_cells [[$iterm getInst] getName]]
    set output [get_pins -of_objects $gate -filter "direction == output"]
    set macro_pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    set drive [insert_buffer -buffer_cell [lindex $gate_drive_cells 0] -load_pins $macro_pin -buffer_name gate_drive -net_name gate_drive]
    set candidates [list [[[block] findBTerm $port] getNet]]
    foreach candidate [lrange [tree_nets_near $port $iterm $gate_landing_reach] 0 [expr {$gate_landing_trials - 1}]] {
        lappend candidates [lindex $candidate 0]
    }
    set best_score ""
    foreach net $candidates {
        $iterm disconnect
        $iterm connect $net
        foreach cell $gate_drive_cells {
            replace_cell $drive $cell
            estimate_parasitics -placement
            set offset [expr {[get_property $macro_pin arrival_max_rise] - [mean_register_arrival $port]}]
            set score [expr {$offset <= 0.0 ? -$offset : 3.0 * $offset}]
            if {$best_score eq "" || $score < $best_score} {
                set best_score $score
                set best_net $net
                set best_cell $cell
                set best_offset $offset
            }
        }
    }
    $iterm disconnect
    $iterm connect $best_net
    replace_cell $drive $best_cell
    lappend landing_lines [format "clock: %s/%s on %s, driven by %s, macro pin %+.1f ps from the mean register arrival" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best_net getName] $best_cell $best_offset]
}
puts [join $landing_lines "\n"]
set_dont_touch [get_cells gate_drive*]

# ----------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------

estimate_parasitics -placement
write_report $folder/scan_chains.rpt [join [restitch_scan_chains $scan_chains $scan_leaf_band] "\n"]

# ----------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------
# Port delays count from the mean register arrival once the tree is
# built, so the constraints are read again here. The repairs time on
# global routes, as the routing stage will.

detailed_placement
read_tree_constraints $sdc route_for_timing

report_clock_trees $folder/tree_before_repair.rpt

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin $hold_buffer_percent
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

check_placement -verbose

connect_supplies
check_constrained
check_macros $macro_halo
check_supply_pins
check_hold_share $hold_area_limit
