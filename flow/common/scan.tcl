# ----------------------------------------------------------------------
# scan.tcl  Scan flop swap and chain stitching by location
# ----------------------------------------------------------------------

proc is_register {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match DFF* $name] || [string match SDF* $name]}]
}

# The clock port behind a clock pin, through buffers, inverters and
# clock gates. Empty where the clock comes from logic.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Every plain flop becomes its scan twin, under its own name and with
# its own nets, and its scan enable goes on the scan_en port. The twin
# has two more pins, so the instance is made anew rather than swapped.
# Scan inputs stay open until the chains are stitched.
proc swap_scan_flops {} {
    set enable [[[block] findBTerm scan_en] getNet]
    set twins [dict create {*}$::scan_swap]
    set swapped 0
    foreach inst [[block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![dict exists $twins $name]} continue
        set twin [[ord::get_db] findMaster [dict get $twins $name]]
        if {$twin eq "NULL"} { error "scan: no master [dict get $twins $name]" }
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set inst_name [$inst getName]
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create [block] $twin $inst_name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
        }
        [$inst findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops swapped to scan flops"
    return $swapped
}

# A first synchronizer stage is a flop whose data comes from a flop of
# another clock, straight or through buffers and inverters. The scan
# flops have only QN, so synthesis often puts an inverter in between.
proc first_stages {domains} {
    set found {}
    dict for {inst domain} $domains {
        set net [[$inst findITerm D] getNet]
        for {set step 0} {$net ne "NULL" && $step < 8} {incr step} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq ""} break
            if {[dict exists $domains $driver]} {
                if {[dict get $domains $driver] ne $domain} { dict set found $inst 1 }
                break
            }
            if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} break
            set net [[$driver findITerm A] getNet]
        }
    }
    return $found
}

# One chain per clock port, ordered in bands of rows that run west to
# east and back. Each flop's QN drives the next SI, so the chain
# inverts at every stage. No chain ends on a first synchronizer stage.
proc stitch_scan_chains {chains band} {
    set domains {}
    foreach inst [[block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set port [clock_port [$inst findITerm CLK]]
        if {![dict exists $chains $port]} { error "scan: [$inst getName] is clocked from '$port', which has no chain" }
        dict set domains $inst $port
    }
    set first [first_stages $domains]
    set band_dbu [dbu $band]

    dict for {port ends} $chains {
        lassign $ends scan_in scan_out
        set members {}
        dict for {inst domain} $domains {
            if {$domain ne $port} continue
            lassign [$inst getLocation] x y
            set row [expr {$y / $band_dbu}]
            set key [expr {$row % 2 ? -$x : $x}]
            lappend members [list $row $key $inst]
        }
        if {![llength $members]} { error "scan: no flop on $port" }
        set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $members]] { lindex $item 2 }]

        set last [llength $order]
        while {[dict exists $first [lindex $order [incr last -1]]]} {
            if {$last == 0} { error "scan: every flop on $port is a first synchronizer stage" }
        }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

        set input [[block] findBTerm $scan_in]
        set net [$input getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [block] $scan_in]
            $input connect $net
        }
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [block] "scan_[$inst getName]"]
                $output connect $net
            }
        }

        set out [[block] findBTerm $scan_out]
        set tie_net [$out getNet]
        $out disconnect
        $out connect $net
        if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
            set loads 0
            foreach iterm [$tie_net getITerms] {
                if {![$iterm isOutputSignal]} { incr loads }
            }
            if {$loads == 0} {
                foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
                odb::dbNet_destroy $tie_net
            }
        }
        puts "scan: chain $scan_in to $scan_out on $port, [llength $order] flops"
    }
}

# ----------------------------------------------------------------------
# Restitching by clock leaf
# ----------------------------------------------------------------------
# Once the tree stands, each chain is stitched again so that the flops
# of one leaf net follow each other. A shift hop inside a leaf sees no
# skew and the full common path, while one between leaves sees their
# skew and the derates on both branches, which hold repair then pads.
# Leaves go in bands of rows, west to east and back. Leaves whose
# centres lie within one band width of each other in a band are taken
# latest first, so that a hop between them goes from the later leaf to
# the earlier one. Arrivals are read at SS from the live timer.

proc net_loads_on {net pin} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq $pin && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            lappend found $iterm
        }
    }
    return $found
}

proc is_buffer_cell {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Net that feeds the first scan input from a scan input port, through
# the port buffers.
proc scan_head_net {port} {
    set net [[[block] findBTerm $port] getNet]
    for {set step 0} {$net ne "NULL" && $step < 16} {incr step} {
        if {[llength [net_loads_on $net SI]]} { return $net }
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_buffer_cell [$iterm getInst]]} { set next [[$iterm getInst] findITerm Y] }
        }
        if {$next eq ""} break
        set net [$next getNet]
    }
    error "scan: no scan input behind $port"
}

# Input pin that takes the last flop's output toward a scan output
# port: the port itself, or the input of the buffer nearest the flop
# among those that serve the port alone.
proc scan_tail_pin {port} {
    set bterm [[block] findBTerm $port]
    set pin $bterm
    set net [$bterm getNet]
    for {set step 0} {$net ne "NULL" && $step < 16} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        if {$driver eq "" || ![is_buffer_cell $driver] || $loads != 1} break
        set pin [$driver findITerm A]
        set net [$pin getNet]
        set loads_in [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        if {$loads_in != 1} break
    }
    return $pin
}

# Buffers left without loads once their scan inputs moved
proc remove_idle_buffers {nets} {
    set removed 0
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set loads 0
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
            }
            if {$loads || [llength [$net getBTerms]] || $driver eq "" || ![is_buffer_cell $driver]} continue
            set input [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            incr removed
            if {$input ne "NULL"} { lappend next $input }
        }
        set nets $next
    }
    return $removed
}

proc restitch_scan_chains {chains band} {
    set domains {}
    foreach inst [[block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        dict set domains $inst [clock_port [$inst findITerm CLK]]
    }
    set first [first_stages $domains]
    set band_dbu [dbu $band]
    set report {}

    dict for {port ends} $chains {
        lassign $ends scan_in scan_out

        # flops by leaf
        set leaves {}
        dict for {inst domain} $domains {
            if {$domain ne $port} continue
            dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
        }
        if {![dict size $leaves]} { error "scan: no flop on $port" }
        set count [tcl::mathop::+ {*}[lmap members [dict values $leaves] { llength $members }]]

        # leaf order
        set entries {}
        dict for {leaf members} $leaves {
            set sum_x 0
            set sum_y 0
            foreach inst $members {
                lassign [$inst getLocation] x y
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {$sum_x / [llength $members]}]
            set y [expr {$sum_y / [llength $members]}]
            set row [expr {$y / $band_dbu}]
            set arrival [get_property [get_pins [[lindex $members 0] getName]/CLK] arrival_max_rise]
            lappend entries [list $leaf $row [expr {$row % 2 ? -$x : $x}] $arrival]
        }
        set entries [lsort -integer -index 1 [lsort -integer -index 2 $entries]]
        set ordered {}
        set group {}
        foreach entry $entries {
            lassign $entry leaf row key arrival
            if {[llength $group] && ($row != [lindex $group 0 1] || $key - [lindex $group 0 2] > $band_dbu)} {
                lappend ordered {*}[lsort -real -decreasing -index 3 $group]
                set group {}
            }
            lappend group $entry
        }
        lappend ordered {*}[lsort -real -decreasing -index 3 $group]

        # flops of each leaf, nearest first from the last one placed
        lassign [[[block] findBTerm $scan_in] getFirstPinLocation] found last_x last_y
        set order {}
        foreach entry $ordered {
            set members [dict get $leaves [lindex $entry 0]]
            while {[llength $members]} {
                set best 0
                set best_distance ""
                set index 0
                foreach inst $members {
                    lassign [$inst getLocation] x y
                    set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
                    if {$best_distance eq "" || $distance < $best_distance} {
                        set best $index
                        set best_distance $distance
                    }
                    incr index
                }
                set inst [lindex $members $best]
                lappend order $inst
                lassign [$inst getLocation] last_x last_y
                set members [lreplace $members $best $best]
            }
        }

        # no chain ends on a first synchronizer stage
        set last [llength $order]
        while {[dict exists $first [lindex $order [incr last -1]]]} {
            if {$last == 0} { error "scan: every flop on $port is a first synchronizer stage" }
        }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

        # rewire
        set net [scan_head_net $scan_in]
        set tail [scan_tail_pin $scan_out]
        set left {}
        foreach inst $order {
            set input [$inst findITerm SI]
            set old [$input getNet]
            if {$old ne $net} {
                if {$old ne "NULL"} {
                    $input disconnect
                    lappend left $old
                }
                $input connect $net
            }
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [block] "scan_[$inst getName]"]
                $output connect $net
            }
        }
        if {[$tail getNet] ne $net} {
            set old [$tail getNet]
            $tail disconnect
            $tail connect $net
            if {$old ne "NULL"} { lappend left $old }
        }
        set removed [remove_idle_buffers [lsort -unique $left]]

        # walk the new chain from its port
        set walked 0
        set net [scan_head_net $scan_in]
        set seen {}
        while {1} {
            set loads [net_loads_on $net SI]
            if {[llength $loads] != 1} break
            set inst [[lindex $loads 0] getInst]
            if {[dict exists $seen $inst]} { error "scan: chain on $port loops at [$inst getName]" }
            dict set seen $inst 1
            incr walked
            set net [[$inst findITerm QN] getNet]
        }
        if {$walked != $count || [$tail getNet] ne $net} {
            error "scan: chain on $port walks $walked of $count flops"
        }

        # hops between leaves
        set crossings 0
        set late 0
        set late_sum 0.0
        set previous ""
        foreach inst $order {
            if {$previous ne ""} {
                set launch [[$previous findITerm CLK] getNet]
                set capture [[$inst findITerm CLK] getNet]
                if {$launch ne $capture} {
                    incr crossings
                    set skew [expr {[get_property [get_pins [$inst getName]/CLK] arrival_max_rise] - [get_property [get_pins [$previous getName]/CLK] arrival_max_rise]}]
                    if {$skew > 0.0} {
                        incr late
                        set late_sum [expr {$late_sum + $skew}]
                    }
                }
            }
            set previous $inst
        }
        set line [format "scan: chain %s to %s on %s, %d flops on %d leaves, %d hops between leaves, %d of them into a later leaf (%.1f ps in all), %d buffers removed" \
            $scan_in $scan_out $port $count [dict size $leaves] $crossings $late $late_sum $removed]
        puts $line
        lappend report $line
    }
    return $report
}
