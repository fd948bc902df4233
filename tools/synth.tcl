# ----------------------------------------------------------------------
# synth.tcl  Synthesis of one level with gatesyn
# ----------------------------------------------------------------------
# Run as: gatesyn tools/synth.tcl, with the SYNTH_* variables of
# tools/tools.mk in the environment.

proc setting {name} {
    if {![info exists ::env($name)]} { error "synth.tcl: $name is not set" }
    return $::env($name)
}

set top    [setting SYNTH_TOP]
set output [setting SYNTH_OUT]
file mkdir $output

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# The first library sets the units (ps, fF), so the macros come last.
foreach library [setting SYNTH_LIBS] {
    read_liberty $library
}
foreach library [setting SYNTH_MACRO_LIBS] {
    read_liberty $library
}

set_thread_count [setting SYNTH_THREADS]

# DFFHQx4 has no scan twin, so flops must map to DFFHQN for the later
# swap to SDFH. Scan flops and the thin xp cells stay out as well.
set_dont_use [setting SYNTH_DONT_USE]

# ----------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------

# Every register of the RTL keeps its name and its polarity, so that the
# sign-off RTL check and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

set sources {}
set list [open [setting SYNTH_FILELIST]]
foreach line [split [read $list] "\n"] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $list

set options [list -top $top]
foreach folder [setting SYNTH_INCLUDES] {
    lappend options -include $folder
}
foreach module [setting SYNTH_BLACKBOXES] {
    lappend options -blackbox $module
}
read_rtl {*}$options $sources
link_design $top

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

foreach sdc [setting SYNTH_SDC] {
    read_sdc -read_dir [setting SYNTH_SDC_DIR] $sdc
}

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

synthesize -stages $output/stages

write_netlist $output/$top.v

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

# Reports go to the log, which make keeps beside the netlist.
report_checks -path_count 20 -digits 1
report_cell_usage -flat

# Standard cells are counted without macros and black boxes, and the
# threshold flavour by the cell name suffix. Black boxes have no area.
set standard 0
set standard_area 0.0
set macros 0
set boxes 0
set macro_area 0.0
set registers 0
set flavor(L) 0
set flavor(R) 0
set flavor(SL) 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    if {$area eq ""} {
        incr boxes
        continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> suffix]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr standard
    incr flavor($suffix)
    set standard_area [expr {$standard_area + $area}]
    if {[string match DFF* $master] || [string match SDF* $master]} { incr registers }
}

set summary [open $output/cells.txt w]
puts $summary [format "%-20s %s" top $top]
puts $summary [format "%-20s %d" standard_cells $standard]
puts $summary [format "%-20s %.1f" standard_area_um2 $standard_area]
puts $summary [format "%-20s %d" registers $registers]
puts $summary [format "%-20s %d" macros $macros]
puts $summary [format "%-20s %.1f" macro_area_um2 $macro_area]
puts $summary [format "%-20s %d" black_boxes $boxes]
foreach suffix {L R SL} name {lvt rvt slvt} {
    set share [expr {$standard ? 100.0 * $flavor($suffix) / $standard : 0.0}]
    puts $summary [format "%-20s %.1f" ${name}_pct $share]
}
close $summary
