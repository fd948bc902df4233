# ----------------------------------------------------------------------
# targets_port_clock.tcl  Routed top with weak ingress clock leaves
# ----------------------------------------------------------------------
# level: aspidiske
# mode: func
# expect: ports/ingress/ss

set flow_dir [file dirname [file dirname [file dirname [file normalize [info script]]]]]/flow
set build    $::env(CHECK_BUILD)
set folder   $::env(CHECK_FOLDER)

foreach part {settings design} {
    source $flow_dir/common/$part.tcl
}
set ::env(FLOW_BUILD) $build
source $flow_dir/aspidiske/setup.tcl
read_views $macros
read_db $build/aspidiske/final/aspidiske.odb

# The leaf buffers that clock the ingress pin registers become the
# weakest RVT buffer, which delays those registers well past the rest.
# Nets keep their names, so the final SPEF still serves.
set weakest [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set drivers {}
foreach inst [[block] getInsts] {
    if {![string match u_ingress.i0_data* [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            dict set drivers [[$iterm getInst] getName] [$iterm getInst]
        }
    }
}
foreach driver [dict values $drivers] {
    $driver swapMaster $weakest
}
puts "case: [dict size $drivers] ingress clock leaves made BUFx2 RVT"

file mkdir $folder
write_verilog $folder/aspidiske.v
