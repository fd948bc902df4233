# ----------------------------------------------------------------------
# eco_reset_tap.tcl  Release 1.0 top whose reset gate reads scan_mode
#                    without its inverter
# ----------------------------------------------------------------------
# expect: eco: no NAND of the reset synchronizer and scan_mode
#
# The edit takes the synchronized core reset from the NAND of the reset
# synchronizer's QN and the inverted scan_mode port. Here that NAND's
# scan_mode input is moved to the port's own net, so no gate of the
# right function remains, and the edit must stop rather than take a
# net that is not the reset.

set flow_dir [file dirname [file dirname [file dirname [file normalize [info script]]]]]/flow
set build    $::env(CHECK_BUILD)

foreach part {settings design} {
    source $flow_dir/common/$part.tcl
}
source $flow_dir/aspidiske/setup.tcl
source $flow_dir/eco1/edit.tcl
read_views $macros
read_db $build/aspidiske/final/aspidiske.odb

set stage2N [eco_pin_net [eco_register u_core_reset.stage2] QN]
set port_net [[[block] findBTerm scan_mode] getNet]
set moved 0
foreach iterm [$stage2N getITerms] {
    set inst [$iterm getInst]
    if {![string match NAND2* [[$inst getMaster] getName]]} continue
    foreach pin {A B} {
        set other [$inst findITerm $pin]
        if {[$other getNet] eq $stage2N} continue
        lassign [eco_source [$other getNet]] source parity
        if {$source eq "scan_mode" && $parity == 1} {
            $other disconnect
            $other connect $port_net
            incr moved
        }
    }
}
if {!$moved} { error "eco_reset_tap: no reset gate found to spoil" }

lassign [[[block] findInst [eco_register u_regs.reg_err]] getLocation] x y
eco_min_free $x $y
puts "eco_reset_tap: the edit took a reset tap from a spoiled gate"
