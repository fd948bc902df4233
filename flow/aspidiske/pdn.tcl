# ----------------------------------------------------------------------
# pdn.tcl  Top-level power grid
# ----------------------------------------------------------------------

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------
# Rails on M1 and M2, M5 and M6 straps for the cells, M7 across the
# partitions, and the M8 and M9 mesh, whose M9 straps are the supply
# pins. The M5 pitch sets the number of rail-to-strap via stacks, which
# are single cuts on the 18 nm rails, so it is the densest.

define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $strap_m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $strap_m7_pitch -offset 2.000
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing 1.0 -pitch $mesh_pitch -offset 2.000
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing 1.0 -pitch $mesh_pitch -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# pdngen packs the V6 and V8 cuts closer than the kit's spacing rules
# allow, so these two connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Cell buffer banks
# ----------------------------------------------------------------------
# Supply pins are M4 bars across each macro. M5 straps over the macro
# drop onto them and reach the core M6 straps.

set memory_halo [list $macro_halo $macro_halo $macro_halo $macro_halo]

define_pdn_grid -name banks -voltage_domains CORE -macro \
    -cells {fakeram7_256x256} -orient {R0 R180 MX MY} -halo $memory_halo
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_m5_pitch -offset 0.3
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

# ----------------------------------------------------------------------
# Link and free-list register files
# ----------------------------------------------------------------------
# Twelve macros of 7.7 mW each stand in one row at the centre of the
# die. Each gets its own M5, M6 and M7 straps, so that its current rises
# to the mesh over the macro instead of along the core M6 straps.

define_pdn_grid -name register_files -voltage_domains CORE -macro \
    -cells {fakeregfile_128x64 fakeregfile_64x64} -orient {R0 R180 MX MY} -halo $memory_halo
add_pdn_stripe -grid register_files -layer M5 -width 0.12  -spacing 0.072 -pitch $macro_m5_pitch -offset 0.3
add_pdn_stripe -grid register_files -layer M6 -width 0.288 -spacing 0.096 -pitch $macro_m6_pitch -offset 0.513
add_pdn_stripe -grid register_files -layer M7 -width 0.544 -spacing 0.128 -pitch $macro_m7_pitch -offset 0.5
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid register_files -layers {M7 M8}

# ----------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------
# The partition supply pins are M6 straps. The core M7 straps cross them
# and take vias down, at the same cut pitch as the core grid.

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition -halo $memory_halo
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen
