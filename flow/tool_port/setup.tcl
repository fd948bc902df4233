# ----------------------------------------------------------------------
# setup.tcl  Tool port partition settings
# ----------------------------------------------------------------------

set macros         {fakeregfile_64x64}
set sdc            constraints/tool_port_1200.func.sdc

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

set utilization    55
# Cell area that the layout adds after the floorplan, as a share of the
# synthesized cells with their scan flops: port buffers, the two clock
# trees and hold buffers. The rebuild at the frozen RTL grew from 54.8%
# at the floorplan to 56.3% placed and 59.5% routed (runs/README.rst),
# so sizing for 55% with no allowance ended 4.5 points over the target
# at route. Half of that growth is allowed for, which puts the placed
# and the routed utilization on either side of the target.
set layout_growth  1.04
set aspect         1.667
# The outline is release 1.1's, kept fixed from release 2.0 on: the
# clock gates' cells alone would widen the derived core by one step.
set core_outline   {101.736 61.560}
# The core starts on a multiple of both the 0.27 um row and the 0.048 um
# M4 track pitch, so the macro, flush with the core's south edge, has
# its M4 pins on tracks. With 1.08 um they fell half a pitch off, and the
# router found no access to any of them.
set core_margin    2.16
set macro_halo     2.0

# Allowed orientation of each macro
set macro_orientations {
    fakeregfile_64x64 R0
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
# North: the core_clk interfaces that face the top, with core_clk and
# the test pins in the middle. South: the AXI4-Stream master with its
# clock and reset in the middle, above the die pins of the tool port.

set pin_layer      M5
set pin_margin     2.0

set pin_table {
    north {
        reg_*
        enq_* drop_*
        cell_data[0:127]
        core_clk core_rst_n scan_mode scan_en scan_in scan_out
        cell_data[128:255]
        cell_valid cell_queue cell_bytes cell_sop cell_eop cell_trunc
        deq_*
    }
    south {
        tx_tdata[0:31]
        tool_clk tool_rst_n
        tx_tdata[32:63]
        tx_tkeep tx_tlast tx_tuser tx_tvalid tx_tready
    }
}

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

set supply_layer   M6
# At 5.4 um only two M5 pairs crossed the FIFO macro, and its supply
# dropped 0.87% against the partition's 0.7% share.
set strap_pitch    2.7

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set signal_layers  M2-M6
set clock_layers   M4-M6
set route_adjustment 0.25

# ----------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------

set place_density  0.65
set place_keep_resize_overflow 0
set scan_chains {
    core_clk {scan_in[0] scan_out[0]}
    tool_clk {scan_in[1] scan_out[1]}
}
set scan_band      10.0
set scan_leaf_band 10.0

# ----------------------------------------------------------------------
# Clock trees and repair
# ----------------------------------------------------------------------

set clock_root_buffer      BUFx16f_ASAP7_75t_SL
set clock_buffers          {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_max_skew         40
set port_register_offset   -25
set gate_drive_cells       {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set gate_landing_reach     60
set gate_landing_trials    10

# The repair aims 8 to 12 ps past this margin on placed wires, and the
# routed partition timed 6 to 8 ps better than its clock stage. At
# 833.3 ps a 10 ps margin took the last 1.1% of the area for the final
# 7 ps, and the partition to the top of its utilization band.
set setup_margin           0
set hold_margin            5
set hold_buffer_percent    20

# Hold buffers stay under 8% of standard-cell area in the partition.
set hold_area_limit        8.0
