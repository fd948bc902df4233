# ----------------------------------------------------------------------
# edit.tcl  MIN_FREE netlist edit on release 1.0's routed top
# ----------------------------------------------------------------------
# The edit is written by hand, gate by gate, and sign-off's equivalence
# check proves it against the synthesis of the patched RTL. Registers of
# the netlist keep the RTL's polarity, so a register's QN net carries
# the complement of its RTL signal.
#
#   min_free <= !rst_n                    ? 2048
#             : read || free_count < min  ? free_count : min_free
#   read      = reg_req && block == 0 && word == 6 && !reg_write
#   rdata     = ... | {20'b0, min_free} at word 6, unless port_ack_q
#   error     = old error term, cleared at block 0, word 6, !port_ack_q

set eco_prefix   eco1_
set eco_flop     SDFHx1_ASAP7_75t_R
set eco_count_w  12

# Nets of more pins than this (reset, scan enable) do not pull the seeds
set eco_seed_fanout 16

proc eco_inst {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

# A register by its RTL name, whatever cell kind synthesis appended
proc eco_register {name} {
    if {![info exists ::eco_registers]} {
        set ::eco_registers {}
        foreach inst [[block] getInsts] {
            set full [$inst getName]
            set cut [string first "\$_" $full]
            if {$cut > 0} { dict lappend ::eco_registers [string map {\\ ""} [string range $full 0 [expr {$cut - 1}]]] $full }
        }
    }
    if {![dict exists $::eco_registers $name]} { error "eco: no register $name" }
    set found [dict get $::eco_registers $name]
    if {[llength $found] != 1} { error "eco: register $name is $found" }
    return [lindex $found 0]
}

proc eco_pin_net {inst_name pin} {
    set net [[[eco_inst $inst_name] findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco: $inst_name/$pin has no net" }
    return $net
}

proc eco_net {name} {
    if {[[block] findNet $name] ne "NULL"} { error "eco: net $name exists" }
    return [odb::dbNet_create [block] $name]
}

# Makes a cell, joins its inputs to the nets given, pin and net in
# pairs, and gives its output a new net, named n_ and the name given.
proc eco_cell {name master inputs output net_name} {
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} { error "eco: no master $master" }
    if {[[block] findInst $name] ne "NULL"} { error "eco: instance $name exists" }
    set inst [odb::dbInst_create [block] $lib_master $name]
    lappend ::eco_cells $inst
    foreach {pin net} [concat $inputs [list $output [eco_net n_$net_name]]] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: $master has no pin $pin" }
        $iterm connect $net
    }
    return $inst
}

proc eco_out {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

# Moves one pin from its net to another.
proc eco_reconnect {inst_name pin net} {
    set iterm [[eco_inst $inst_name] findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

# ----------------------------------------------------------------------
# Signal taps
# ----------------------------------------------------------------------

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc eco_is_repeater {inst} {
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} { return 0 }
    if {[string match INV* $master]} { return 1 }
    return ""
}

# The port or register behind a net, through buffers and inverters, and
# the count of inversions on the way.
proc eco_source {net} {
    set parity 0
    while 1 {
        if {[llength [$net getBTerms]]} { return [list [[lindex [$net getBTerms] 0] getName] $parity] }
        set driver [eco_driver $net]
        if {$driver eq ""} { error "eco: [$net getName] has no driver" }
        set inst [$driver getInst]
        set step [eco_is_repeater $inst]
        if {$step eq ""} { return [list [$inst getName] $parity] }
        set parity [expr {$parity ^ $step}]
        set net [[$inst findITerm A] getNet]
    }
}

# Every net that repeats the root through buffers and inverters, with
# its parity against the root.
proc eco_repeats {root} {
    set found [list [list $root 0]]
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net parity
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set step [eco_is_repeater $inst]
            if {$step eq ""} continue
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL"} continue
            set next [list $out [expr {$parity ^ $step}]]
            lappend found $next
            lappend queue $next
        }
    }
    return $found
}

# The repeat of the root with the given parity whose driver lies nearest
# to the point.
proc eco_tap {root parity x y} {
    set best ""
    set best_distance ""
    foreach item [eco_repeats $root] {
        lassign $item net net_parity
        if {$net_parity != $parity} continue
        set driver [eco_driver $net]
        if {$driver eq ""} {
            # A port's own net, taken only where no cell repeats it
            set distance [expr {1 << 40}]
        } else {
            lassign [[$driver getInst] getLocation] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        }
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no repeat of [$root getName] with parity $parity" }
    puts "eco: tap [$best getName] for [$root getName], parity $parity, [microns $best_distance] um away"
    return $best
}

# ----------------------------------------------------------------------
# The edit
# ----------------------------------------------------------------------

proc eco_min_free {x y} {
    set p $::eco_prefix
    set ::eco_cells {}

    # Release 1.0 registers whose outputs the edit reads
    set fcN {}
    for {set i 0} {$i < $::eco_count_w} {incr i} {
        lappend fcN [eco_pin_net [eco_register "u_llm.u_free_lists.free_count\[$i\]"] QN]
    }
    set haN {}
    for {set k 0} {$k < 14} {incr k} {
        lappend haN [eco_pin_net [eco_register "u_apb_bridge.hold_addr\[$k\]"] QN]
    }
    set wN    [eco_pin_net [eco_register u_apb_bridge.hold_write] QN]
    set reqN  [eco_pin_net [eco_register u_apb_bridge.reg_req] QN]
    set packN [eco_pin_net [eco_register u_regs.port_ack_q] QN]

    # The synchronized core reset is stage2 | scan_mode: a NAND of the
    # synchronizer's QN and the inverted scan_mode port.
    set stage2N [eco_pin_net [eco_register u_core_reset.stage2] QN]
    set rst_root ""
    foreach iterm [$stage2N getITerms] {
        set inst [$iterm getInst]
        if {![string match NAND2* [[$inst getMaster] getName]]} continue
        foreach pin {A B} {
            set other [[$inst findITerm $pin] getNet]
            if {$other eq $stage2N} continue
            lassign [eco_source $other] source parity
            if {$source eq "scan_mode" && $parity == 1} { set rst_root [eco_out $inst Y] }
        }
    }
    if {$rst_root eq ""} { error "eco: no NAND of the reset synchronizer and scan_mode" }
    set rstN [eco_tap $rst_root 1 $x $y]
    set scan_en [eco_tap [[[block] findBTerm scan_en] getNet] 0 $x $y]

    # Scan flops, QN carrying ~min_free
    set mN {}
    set flops {}
    for {set i 0} {$i < $::eco_count_w} {incr i} {
        set kind [expr {$i == 11 ? "PP1P" : "PP0P"}]
        set flop [eco_cell "u_regs.min_free\\\[$i\\\]\$_SDFFE_${kind}_" $::eco_flop [list SE $scan_en] QN ${p}min_free_n_$i]
        lappend flops $flop
        lappend mN [eco_out $flop QN]
    }
    set m {}
    for {set i 0} {$i < $::eco_count_w} {incr i} {
        lappend m [eco_out [eco_cell ${p}min_free_inv_$i INVx1_ASAP7_75t_R [list A [lindex $mN $i]] Y ${p}min_free_$i] Y]
    }

    # free_count < min_free, as a tree over bit pairs, then groups of
    # four: bit i is greater in min_free (g) or equal in both (e), and a
    # group is greater where its upper part is, or is equal and the lower
    # part is greater.
    set g {}
    set e {}
    for {set i 0} {$i < $::eco_count_w} {incr i} {
        lappend g [eco_out [eco_cell ${p}gt_$i AND2x2_ASAP7_75t_R [list A [lindex $m $i] B [lindex $fcN $i]] Y ${p}gt_$i] Y]
        if {$i == 0} {
            lappend e ""
        } else {
            lappend e [eco_out [eco_cell ${p}eq_$i XNOR2x1_ASAP7_75t_R [list A [lindex $mN $i] B [lindex $fcN $i]] Y ${p}eq_$i] Y]
        }
    }
    lassign [eco_compare_level $g $e 2] g e
    lassign [eco_compare_level $g $e 4] g e
    set mid [eco_out [eco_cell ${p}gt_8_0 AO21x1_ASAP7_75t_R [list A1 [lindex $e 1] A2 [lindex $g 0] B [lindex $g 1]] Y ${p}gt_8_0] Y]
    set lower [eco_out [eco_cell ${p}lower AO21x2_ASAP7_75t_R [list A1 [lindex $e 2] A2 $mid B [lindex $g 2]] Y ${p}lower] Y]

    # Word 6 of block 0: address bits [11:2] = 6, [15:12] = 0
    set t1 [eco_out [eco_cell ${p}word_a AND4x1_ASAP7_75t_R [list A [lindex $haN 0] B [lindex $haN 3] C [lindex $haN 4] D [lindex $haN 5]] Y ${p}word_a] Y]
    set t2 [eco_out [eco_cell ${p}word_b AND4x1_ASAP7_75t_R [list A [lindex $haN 6] B [lindex $haN 7] C [lindex $haN 8] D [lindex $haN 9]] Y ${p}word_b] Y]
    set t3 [eco_out [eco_cell ${p}word_c NOR2x1_ASAP7_75t_R [list A [lindex $haN 1] B [lindex $haN 2]] Y ${p}word_c] Y]
    set word6 [eco_out [eco_cell ${p}word_6 AND3x1_ASAP7_75t_R [list A $t1 B $t2 C $t3] Y ${p}word_6] Y]
    set block0 [eco_out [eco_cell ${p}block_0 AND4x1_ASAP7_75t_R [list A [lindex $haN 10] B [lindex $haN 11] C [lindex $haN 12] D [lindex $haN 13]] Y ${p}block_0] Y]
    set req [eco_out [eco_cell ${p}req_inv INVx1_ASAP7_75t_R [list A $reqN] Y ${p}req] Y]
    set read [eco_out [eco_cell ${p}read AND4x1_ASAP7_75t_R [list A $req B $block0 C $word6 D $wN] Y ${p}read] Y]
    set select [eco_out [eco_cell ${p}select AND2x4_ASAP7_75t_R [list A $word6 B $packN] Y ${p}select] Y]
    set hit [eco_out [eco_cell ${p}hit AND2x2_ASAP7_75t_R [list A $block0 B $select] Y ${p}hit] Y]
    set keep_error [eco_out [eco_cell ${p}keep_error NAND2x1_ASAP7_75t_R [list A $req B $hit] Y ${p}keep_error] Y]

    # Error term: the old next state, cleared on a read or write of word 6
    set error_flop [eco_register u_regs.reg_err]
    set old_error [eco_pin_net $error_flop D]
    set error_cell [eco_cell ${p}error AND2x2_ASAP7_75t_R [list A $old_error B $keep_error] Y ${p}error]
    eco_reconnect $error_flop D [eco_out $error_cell Y]

    # Next state
    set update [eco_out [eco_cell ${p}update OR2x4_ASAP7_75t_R [list A $read B $lower] Y ${p}update] Y]
    set hold [eco_out [eco_cell ${p}hold NOR2x2_ASAP7_75t_R [list A $read B $lower] Y ${p}hold] Y]
    for {set i 0} {$i < $::eco_count_w} {incr i} {
        set flop [lindex $flops $i]
        if {$i == 11} {
            # Reset value 1: D = ~rst_n | next
            set next [eco_out [eco_cell ${p}next_$i AOI22x1_ASAP7_75t_R [list A1 $update A2 [lindex $fcN $i] B1 $hold B2 [lindex $mN $i]] Y ${p}next_$i] Y]
            set d [eco_cell ${p}reset_$i OR2x2_ASAP7_75t_R [list A $rstN B $next] Y ${p}d_$i]
        } else {
            # Reset value 0: D = rst_n & next = ~(~rst_n | ~next)
            set next_n [eco_out [eco_cell ${p}next_$i AO22x1_ASAP7_75t_R [list A1 $update A2 [lindex $fcN $i] B1 $hold B2 [lindex $mN $i]] Y ${p}next_n_$i] Y]
            set d [eco_cell ${p}reset_$i NOR2x1_ASAP7_75t_R [list A $rstN B $next_n] Y ${p}d_$i]
        }
        [$flop findITerm D] connect [eco_out $d Y]
    }

    # Read data: bits [11:0] take min_free at word 6
    for {set i 0} {$i < $::eco_count_w} {incr i} {
        set rdata_flop [eco_register "u_regs.reg_rdata\[$i\]"]
        set old_rdata [eco_pin_net $rdata_flop D]
        set cell [eco_cell ${p}rdata_$i AO21x2_ASAP7_75t_R [list A1 $select A2 [lindex $m $i] B $old_rdata] Y ${p}rdata_$i]
        eco_reconnect $rdata_flop D [eco_out $cell Y]
    }
    return $flops
}

# One level of the comparator: pairs of groups, upper and lower, of the
# given width in bits. The lowest group's equality is never needed.
proc eco_compare_level {g e width} {
    set p $::eco_prefix
    set next_g {}
    set next_e {}
    for {set k 0} {$k < [llength $g] / 2} {incr k} {
        set lo [expr {2 * $k}]
        set hi [expr {2 * $k + 1}]
        set base [expr {$k * $width}]
        lappend next_g [eco_out [eco_cell ${p}gt_${width}_$k AO21x1_ASAP7_75t_R [list A1 [lindex $e $hi] A2 [lindex $g $lo] B [lindex $g $hi]] Y ${p}gt_${width}_$k] Y]
        if {$k == 0} {
            lappend next_e ""
        } else {
            lappend next_e [eco_out [eco_cell ${p}eq_${width}_$k AND2x2_ASAP7_75t_R [list A [lindex $e $hi] B [lindex $e $lo]] Y ${p}eq_${width}_$k] Y]
        }
    }
    return [list $next_g $next_e]
}

# ----------------------------------------------------------------------
# Scan: the new flops close chain 0, before the scan_out buffer
# ----------------------------------------------------------------------

proc eco_stitch {flops scan_out} {
    set port_net [[[block] findBTerm $scan_out] getNet]
    set driver [eco_driver $port_net]
    if {$driver eq ""} { error "eco: $scan_out has no driver" }
    set buffer [$driver getInst]
    if {[eco_is_repeater $buffer] ne "0"} { error "eco: $scan_out is driven by [[$buffer getMaster] getName], not a buffer" }
    set chain_end [[$buffer findITerm A] getNet]
    set link [eco_cell ${::eco_prefix}scan_link BUFx2_ASAP7_75t_R [list A $chain_end] Y ${::eco_prefix}scan_link_net]
    set net [eco_out $link Y]
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [eco_out $flop QN]
    }
    # The port's buffer lies far off at the die edge: a buffer beside the
    # last flop keeps that wire off its output.
    set out_link [eco_cell ${::eco_prefix}scan_out_link BUFx2_ASAP7_75t_R [list A $net] Y ${::eco_prefix}scan_out_link_net]
    dict set ::eco_anchor $out_link [lindex $flops end]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [eco_out $out_link Y]
    puts "eco: [llength $flops] flops close the chain at $scan_out after [$chain_end getName]"
}

# ----------------------------------------------------------------------
# Clock: the leaves of the ungated core_clk tree that clock the register
# block, nearest first, each taking a few of the new flops
# ----------------------------------------------------------------------

proc eco_clock {flops per_leaf} {
    set leaves {}
    foreach net [[block] getNets] {
        set name [$net getName]
        if {![string match clknet_leaf_*_core_clk $name]} continue
        set driver [eco_driver $net]
        if {$driver eq ""} continue
        set regs 0
        foreach iterm [$net getITerms] {
            if {[string match "u_regs.*" [[$iterm getInst] getName]] || [string match "u_apb_bridge.*" [[$iterm getInst] getName]]} { incr regs }
        }
        if {$regs} { lappend leaves [list $net [$driver getInst]] }
    }
    if {![llength $leaves]} { error "eco: no core_clk leaf clocks the register block" }
    set index 0
    foreach flop $flops {
        lassign [$flop getLocation] fx fy
        set ranked {}
        foreach leaf $leaves {
            lassign $leaf net buffer
            lassign [$buffer getLocation] bx by
            set taken [expr {[dict exists $::eco_leaf_load [$net getName]] ? [dict get $::eco_leaf_load [$net getName]] : 0}]
            if {$taken >= $per_leaf} continue
            lappend ranked [list [expr {abs($bx - $fx) + abs($by - $fy)}] $net]
        }
        if {![llength $ranked]} { error "eco: every leaf of the register block is full" }
        set net [lindex [lsort -integer -index 0 $ranked] 0 1]
        [$flop findITerm CLK] connect $net
        dict incr ::eco_leaf_load [$net getName]
    }
    dict for {leaf count} $::eco_leaf_load {
        puts "eco: $count new flops on $leaf"
    }
}
set eco_leaf_load {}
set eco_anchor {}

# ----------------------------------------------------------------------
# Placement: each new cell at the centre of its pins, others held
# ----------------------------------------------------------------------

proc eco_pin_centre {inst} {
    if {[dict exists $::eco_anchor $inst]} {
        return [[dict get $::eco_anchor $inst] getLocation]
    }
    # A cell that drives a register of the start, or a new flop's scan
    # input, sits beside it.
    set y [$inst findITerm Y]
    set out [expr {$y eq "NULL" ? "NULL" : [$y getNet]}]
    if {$out ne "NULL"} {
        foreach iterm [$out getITerms] {
            set peer [$iterm getInst]
            if {[$iterm isOutputSignal] || ![string match SDF* [[$peer getMaster] getName]]} continue
            if {[lsearch -exact $::eco_cells $peer] >= 0 && ![info exists ::eco_placed($peer)]} continue
            if {[lsearch -exact $::eco_cells $peer] < 0 || [[$iterm getMTerm] getName] eq "SI"} {
                return [$peer getLocation]
            }
        }
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] > $::eco_seed_fanout} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst} continue
            if {[lsearch -exact $::eco_cells $peer] >= 0 && ![info exists ::eco_placed($peer)]} continue
            lassign [$peer getLocation] px py
            lappend xs $px
            lappend ys $py
        }
    }
    if {![llength $xs]} { return "" }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [list [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]]
}

# Median of the pins, taken in rounds so that cells between new cells
# follow their neighbours.
proc eco_seed_placement {rounds} {
    array unset ::eco_placed
    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $::eco_cells {
            set centre [eco_pin_centre $inst]
            if {$centre eq ""} continue
            $inst setLocation {*}$centre
            $inst setPlacementStatus PLACED
            set ::eco_placed($inst) 1
        }
    }
    foreach inst $::eco_cells {
        if {![info exists ::eco_placed($inst)]} { error "eco: [$inst getName] has no placed neighbour" }
    }
}

# Fill under a window around each new cell goes, so that the cell finds
# a free site near its seed.
proc eco_clear_fill {cells margin} {
    set margin [dbu $margin]
    set boxes {}
    foreach inst $cells {
        lassign [$inst getLocation] x y
        lappend boxes [list [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]]
    }
    set removed {}
    foreach inst [[block] getInsts] {
        if {![string match FILL* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                lappend removed $inst
                break
            }
        }
    }
    foreach inst $removed { odb::dbInst_destroy $inst }
    puts "eco: [llength $removed] fill cells taken out"
    return [llength $removed]
}

# ----------------------------------------------------------------------
# Endpoints of the edit: the new flops' data and scan inputs, and the
# release 1.0 registers whose data the edit changed
# ----------------------------------------------------------------------

proc eco_endpoints {} {
    set pins {}
    for {set i 0} {$i < $::eco_count_w} {incr i} {
        set flop [eco_register "u_regs.min_free\[$i\]"]
        lappend pins $flop/D $flop/SI
    }
    for {set i 0} {$i < $::eco_count_w} {incr i} {
        lappend pins [eco_register "u_regs.reg_rdata\[$i\]"]/D
    }
    lappend pins [eco_register u_regs.reg_err]/D
    return $pins
}

# Slacks of the endpoints, as {pin setup hold} in ps
proc eco_endpoint_slacks {} {
    set rows {}
    foreach name [eco_endpoints] {
        set pin [get_pins $name]
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        lappend rows [list $name $setup $hold]
    }
    return $rows
}

# Delay cells ahead of an endpoint, one after the other, named so that
# the hold-buffer share counts them.
proc eco_hold_buffers {pin_name count cell} {
    set added {}
    for {set n 0} {$n < $count} {incr n} {
        incr ::eco_hold_index
        set name hold_eco1_$::eco_hold_index
        set pin [get_pins $pin_name]
        set made [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $name -net_name ${name}_net]
        set inst [[block] findInst [get_full_name $made]]
        if {$inst eq "NULL"} { error "eco: no buffer $name" }
        lappend added $inst
    }
    return $added
}
set eco_hold_index 0
