# ----------------------------------------------------------------------
# gate_enables.tcl  Enable slack of each clock gate group
# ----------------------------------------------------------------------

set script_dir [file dirname [file normalize [info script]]]
set flow_dir   [file dirname $script_dir]/flow
set level      $::env(GATE_LEVEL)
set build      $::env(GATE_BUILD)
set stage      $::env(GATE_STAGE)
set mode       $::env(GATE_MODE)

source $script_dir/targets.tcl
foreach part {settings design} {
    source $flow_dir/common/$part.tcl
}
set ::env(FLOW_BUILD) $build
set ::env(FLOW_LEVEL) $level
source $flow_dir/$level/setup.tcl

set database $build/$level/$stage/$level.odb
set mode_sdc constraints/$level.$mode.sdc
if {[info exists ::env(GATE_SDC)] && $::env(GATE_SDC) ne ""} { set mode_sdc $::env(GATE_SDC) }
foreach file [list $database $mode_sdc] {
    if {![file exists $file]} {
        result FAIL input "no file $file"
        finish_checks
    }
}

# ----------------------------------------------------------------------
# Load
# ----------------------------------------------------------------------

read_corner_views $macros
read_db $database
read_sdc $mode_sdc
source $rc_script
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "database $database, mode $mode, parasitics estimated from placement"

# ----------------------------------------------------------------------
# Gate groups
# ----------------------------------------------------------------------
# A gate that heads a memory clock pin is grouped by the memory and its
# pin, any other gate by its name with the indices taken out.

proc gate_load {inst} {
    set net [[$inst findITerm GCLK] getNet]
    for {set step 0} {$net ne "NULL" && $step < 16} {incr step} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match fake* [$master getName]]} {
                return "[$master getName]/[[$iterm getMTerm] getName]"
            }
            if {[regexp {^(BUF|HB)} [$master getName]]} { set next [[[$iterm getInst] findITerm Y] getNet] }
        }
        set net $next
    }
    return ""
}

set groups {}
foreach inst [[block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set load [gate_load $inst]
    if {$load ne ""} {
        set group "memory $load"
    } else {
        regsub -all {\\?\[[0-9]+\\?\]} [$inst getName] {[*]} group
    }
    dict lappend groups $group [$inst getName]
}

# ----------------------------------------------------------------------
# Worst enable slack of each group
# ----------------------------------------------------------------------

proc enable_slack {names corner kind} {
    set pins {}
    foreach name $names {
        lappend pins [get_pins -of_objects [get_cells [string map {\\ {}} $name]] -filter "name == ENA"]
    }
    with_output_to_variable text {report_checks -path_delay $kind -to $pins -scenes $corner -group_path_count 1 -format end -digits 1}
    set worst ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+(?:\(\S+\)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> pin required arrival slack]} {
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}

set lines [list [format "%-64s %5s %10s %10s %10s %10s" group gates setup_ss setup_ff hold_ss hold_ff]]
foreach group [lsort [dict keys $groups]] {
    set names [dict get $groups $group]
    set figures {}
    foreach {corner kind} {slow max fast max slow min fast min} {
        set slack [enable_slack $names $corner $kind]
        if {$slack eq ""} {
            # With scan_en held high, the timer passes no edge through a
            # gate, so the shift mode has no enable check to report.
            if {$mode eq "func"} { result FAIL "enable/$group" "no timed enable at the $corner corner ($kind)" }
            set slack untimed
        }
        lappend figures $slack
    }
    lappend lines [format "%-64s %5d %10s %10s %10s %10s" $group [llength $names] {*}$figures]
}
puts [join $lines "\n"]
finish_checks
