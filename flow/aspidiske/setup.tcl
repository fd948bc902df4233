# ----------------------------------------------------------------------
# setup.tcl  Top-level settings
# ----------------------------------------------------------------------

set macros         {fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64 tool_port}
set sdc            constraints/aspidiske.func.sdc

# ----------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------
# The four partitions are read from the abstract and slow timing model
# of the placed tool_port. The kit's macros keep their own views.

set partition      tool_port
set partition_dir  $::env(FLOW_BUILD)/tool_port/abstract

proc macro_lef {name} {
    if {$name eq $::partition} { return $::partition_dir/$name.lef }
    return $::platform_dir/lef/$name.lef
}

proc macro_lib {name} {
    if {$name eq $::partition} { return $::partition_dir/${name}_ss.lib }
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
set core_margin    2.16
set macro_halo     2.0

# North band: bank pairs facing a shared channel
set bank_master    fakeram7_256x256
set bank_channel   40.0

# Middle band: link and free-list macros in facing pairs, with rows for
# the registers between each pair
set list_masters   {fakeregfile_128x64 fakeregfile_64x64}
set list_channel   18.0

# South band: partitions 0 and 1 west, 2 and 3 east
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
set strap_pitch    10.8
set mesh_pitch     43.2

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set signal_layers  M2-M7
set clock_layers   M4-M7

# ----------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------

set place_density  0.60
set scan_chains {
    core_clk {scan_in[0] scan_out[0]}
    apb_clk  {scan_in[1] scan_out[1]}
}
set scan_band      10.0

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
# First skew groups, from placed timing at SS with ideal clocks. Sinks
# are found by master or by instance pattern, and a group's own
# registers stay on the main tree. Offsets in ps, negative for early.
#
#   group        sinks                offset  slack in / out  serves
#   banks        8 bank macros          -40     440 /  86     R3 read to R4, hold at wd_in (48)
#   free_lists   4 free-list macros     +60      43 / 180     I3 bank choice to raddr_in
#   bank_choice  best_bank, 3 flops     +15      16 /  48     free-list depths to best_bank
#   flow_flag    i1_flag, 1 flop        +40      50 / 219     I1 hash to flow flag

set skew_groups {
    banks       {master   fakeram7_256x256}              -40
    free_lists  {master   fakeregfile_64x64}             60
    bank_choice {instance u_llm.u_free_lists.best_bank*} 15
    flow_flag   {instance u_ingress.i1_flag*}            40
}
