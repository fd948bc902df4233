# ----------------------------------------------------------------------
# finish.tcl  Top-level fill, final database and views
# ----------------------------------------------------------------------

source $flow_dir/aspidiske/schedule.tcl

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

filler_placement $filler_cells
connect_supplies
check_placement -verbose
check_supply_pins

# ----------------------------------------------------------------------
# Final checks
# ----------------------------------------------------------------------

hook check_routing
check_antennas -report_file $folder/antenna.rpt
check_hold_share $hold_area_limit

# ----------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------
# Written before extraction, which drops the router's patches from the
# database. The netlist leaves out the fill cells.

file mkdir $folder
write_db $folder/$level.odb
write_def $folder/$level.def
write_verilog -remove_cells $filler_cells $folder/$level.v

# ----------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------

read_tree_constraints $sdc [list extract_parasitics -for_timing -ext_model_file $rcx_rules]
write_spef $folder/$level.spef
report_tree_timing $folder
report_schedule $folder/schedule.rpt
