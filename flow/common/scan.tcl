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
