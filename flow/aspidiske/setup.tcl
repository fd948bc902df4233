# ----------------------------------------------------------------------
# setup.tcl  Top-level settings
# ----------------------------------------------------------------------

set macros         {fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64 tool_port}
set sdc            constraints/aspidiske_1200.func.sdc

# ----------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------
# The four partitions are read from the abstract and the timing models
# of the routed tool_port, one model per corner. The kit's macros keep
# their own views.

set partition      tool_port
set partition_dir  $::env(FLOW_BUILD)/tool_port/abstract

proc macro_lef {name} {
    if {$name eq $::partition} { return $::partition_dir/$name.lef }
    return $::platform_dir/lef/$name.lef
}

# The partition's timing view follows the corner: its fast corner was
# read from the slow view until the first whole sign-off of this layout
# found hold missed at FF on tx2_tready, where the flow read the slow
# view's hold time (-32.0 ps against -3.6 ps in the fast view).
proc macro_lib {name {corner slow}} {
    if {$name eq $::partition} {
        set view [expr {$corner eq "fast" ? "ff" : "ss"}]
        return $::partition_dir/${name}_$view.lib
    }
    return $::platform_dir/lib/NLDM/$name.lib
}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
# The margin is a multiple of the row height and of the M5 pitch, so
# that partitions placed flush with the core keep their pins on the
# top-level tracks.

set utilization    52
set aspect         2.5
# The outline is release 1.1's (531.576 x 212.760 um core), in sites and
# rows, kept fixed from release 2.0 on. The track search below leaves it
# as it is.
set core_grid      {9844 788}
set core_margin    2.16
set macro_halo     2.0

# North band: bank pairs facing a shared channel
set bank_master    fakeram7_256x256
set bank_channel   40.0

# Middle band: link and free-list macros in facing pairs, with rows for
# the registers between each pair
set list_masters   {fakeregfile_128x64 fakeregfile_64x64}
set list_channel   18.0

# South band: partitions 0 and 1 west, 2 and 3 east. The channel in each
# pair is at least this wide, and is widened by whole sites until both
# partitions of the pair have their pins on the M5 tracks.
set partition_channel 3.996

set macro_orientations {
    fakeram7_256x256   R180 MX
    fakeregfile_128x64 R0 MY
    fakeregfile_64x64  R0 MY
    tool_port          R0
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
# South: each tool port's pins lie right under the partition pins that
# they feed, and the ingress lanes fill the stretch between partitions
# 1 and 2. North: core_clk at the centre, the rest at a fixed pitch on
# either side of it.

set pin_layer      M5
set north_pitch    0.192

set pin_table {
    north {
        apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_pstrb apb_pprot
        apb_prdata apb_pready apb_pslverr apb_clk apb_rst_n
        core_clk
        core_rst_n scan_mode scan_en scan_in scan_out
    }
    south {
        tx0_* tool_clk0 tool_rst_n0
        tx1_* tool_clk1 tool_rst_n1
        ing_data[0:127]
        ing_valid ing_ready ing_sop ing_eop ing_bytes ing_queue ing_hash
        ing_data[128:255]
        tx2_* tool_clk2 tool_rst_n2
        tx3_* tool_clk3 tool_rst_n3
    }
}

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

set supply_layer   M9
set strap_m5_pitch 2.7
set strap_m6_pitch 10.8
set strap_m7_pitch 5.4
set mesh_pitch     10.8
set mesh_width     2.0
set macro_m5_pitch 2.16
set macro_m6_pitch 2.7
set macro_m7_pitch 2.16

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set signal_layers  M2-M7
set clock_layers   M4-M7

# Share of each layer's tracks that global routing keeps back for the
# detailed router. With 0.15 on M6 too, 29 gcell edges at the top of
# the bank channels ended one track over, and detailed routing left no
# marker there.
set route_adjustments {M2 0.15 M3 0.15 M4 0.15 M5 0.15 M6 0.05 M7 0.15}

# ----------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------

set place_density  0.60
set scan_chains {
    core_clk {scan_in[0] scan_out[0]}
    apb_clk  {scan_in[1] scan_out[1]}
}
set scan_band      10.0
set scan_leaf_band 20.0

# ----------------------------------------------------------------------
# Clock trees and repair
# ----------------------------------------------------------------------
# The scheduled offsets stand in skew_schedule.tcl, which the flat
# timing check reads too.

set clock_root_buffer      BUFx16f_ASAP7_75t_SL
set clock_buffers          {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_max_skew         40

# Skew buffers, slowest first. A branch starts with the last, a delay
# chain adds the first, and the last buffer of each unit takes the size
# that lands nearest the target. Branches are fed from tree nets within
# reach, tried in order of arrival plus an estimate of the branch delay.
set skew_cells             {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set skew_chain_limit       6
set skew_branch_estimate   25
set skew_branch_reach      150
set skew_branch_trials     12

# Nominal core_clk delay inside a partition at SS, from its pin to the
# mean of its registers, as flat timing of the routed top read it, and
# the count of those registers. The partition's own insertion figure
# (170.6 ps) counts a port driver instead.
set partition_clock_delay  167
set partition_clock_sinks  4471

# Partition pins and scheduled groups are aimed at the mean of the
# top's own unscheduled sinks (1), or at the flat mean with the
# partition registers counted (0). The trim brings the partitions to
# the top's own mean, which the groups must then be set against.
set partition_align        1

# Once routed, each partition's branch buffer is resized until its
# registers lie within the window of the top's own sinks, in a fixed
# number of passes, each routed and extracted anew.
set trim_window            5.0
set trim_passes            3

# The clock stage keeps this many faster and slower trim sizes beyond the
# one it picks for a partition. With the slowest already picked, one
# partition that routed 6 ps earlier than placed stayed 11.4 ps early.
set trim_reserve           4

# Near the partitions at the die's ends no tree net within 150 or 300 um
# comes early enough: two of four partition pins landed 18 and 28 ps
# late. The taps may stand anywhere on the die, and drive their long
# wire with the root buffer's cell.
set partition_tap_reach    600

# The scheduled groups moved up to 18.6 ps from their placed offsets
# once routed. A group outside this window has the last skew buffer of
# each of its units outside the trim window resized the same way.
set trim_group_window      7.5

# A trim size that leaves more slew than this at the pins it drives, in
# ps at SS with derates lifted, is passed over. The tree and the
# partition buffers left at most 58.4 ps at a core_clk sink on the
# release 3.1 top.
set trim_slew_limit        60.0

# Every buffer size and flavour, so that neighbouring delays lie closer
# than the window. With the six skew cells alone, one partition had
# 12.5 ps between its two nearest choices.
set trim_cells {}
foreach size {2 3 4 4f 5 6f 8 10 12 12f 16f} {
    foreach flavor {L R SL} {
        lappend trim_cells BUFx${size}_ASAP7_75t_$flavor
    }
}

set setup_margin           10
set hold_margin            5
set hold_buffer_percent    20

# Hold buffers stay under 10% of standard-cell area at the top.
set hold_area_limit        10.0
