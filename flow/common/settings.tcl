# ----------------------------------------------------------------------
# settings.tcl  ASAP7 kit settings shared by every level
# ----------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# Synthesis and placed timing use the slow corner. LVT comes first, as
# in synthesis.
set slow_libs {}
foreach flavor {LVT RVT SLVT} {
    lappend slow_libs {*}[lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavor}_SS_nldm_2*.lib*]]
}

# Hold and the fast corner read FF. Only the 211120 views of the SIMPLE
# cells are taken, as in the platform's own lists, because RVT also ships
# a later copy.
set fast_libs {}
foreach flavor {LVT RVT SLVT} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        lappend fast_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${flavor}_FF_nldm_${date}.lib*]
    }
}

proc macro_lef {name} { return $::platform_dir/lef/$name.lef }
# The kit's macros have one view, which serves every corner.
proc macro_lib {name {corner slow}} { return $::platform_dir/lib/NLDM/$name.lib }

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

set site           asap7sc7p5t
set row_height     0.270
set site_width     0.054
set tap_cell       TAPCELL_ASAP7_75t_R
set tracks_script  $platform_dir/openRoad/make_tracks.tcl

# Taps every 25 um keep each cell well inside the 30 um tap rule.
set tap_distance   25

# Scan flops cost this much more area than the flops they replace
# (SDFHx1 0.3645 um2 against DFFHQNx1 0.2916 um2).
set scan_area_step 0.0729

# ----------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------

set rc_script      $platform_dir/setRC.tcl
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# The kit's delay cells fall under *xp* with the weak logic cells. Hold
# repair alone takes them back, in RVT, which gives the most delay for
# the area and leakage.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# Plain flop and its scan twin of the same drive. SDFH has only QN, as
# its plain twin does, so the swap keeps the polarity of every register.
set scan_swap {
    DFFHQNx1_ASAP7_75t_L  SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L  SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L  SDFHx3_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_R  SDFHx1_ASAP7_75t_R
    DFFHQNx2_ASAP7_75t_R  SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R  SDFHx3_ASAP7_75t_R
    DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
    DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
    DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}

# ----------------------------------------------------------------------
# Clock tree, routing and finish
# ----------------------------------------------------------------------

set timing_corners {slow fast}

# The platform prices clock wires at 51 ohm/um, but the trees are
# routed on M4 to M6, where M5 has 19.
set clock_wire_layer M5

# Fill of every flavour, because a gap next to a cell takes a filler of
# that cell's threshold implant.
set filler_cells {}
foreach flavor {L R SL} {
    lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
set rcx_rules      $platform_dir/rcx_patterns.rules

# Hold repair names its buffers so.
set hold_buffer_pattern {^hold}
