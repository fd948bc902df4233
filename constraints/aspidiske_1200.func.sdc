# ----------------------------------------------------------------------
# aspidiske_1200.func.sdc  Top level, functional mode, 1.2 GHz grade
# ----------------------------------------------------------------------
# Times in ps, capacitance in fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name core_clk -period 833.3  [get_ports core_clk]
create_clock -name apb_clk  -period 10000  [get_ports apb_clk]
foreach port {0 1 2 3} {
    create_clock -name tool_clk$port -period 2560.0 [get_ports tool_clk$port]
}

set_clock_uncertainty -setup 25  [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -setup 60  [get_clocks tool_clk*]
set_clock_uncertainty -hold  10  [all_clocks]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Functional mode: scan_mode is a static test pin held low by the tester
# interface.
set_case_analysis 0 [get_ports scan_mode]
# Capture: every scan flop takes its functional input, so scan paths and
# clock gate test enables are out of this mode. The layout flow releases
# this pin to repair hold on the shift paths too.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The banks, link and free-list macros have a typical view only, so they
# carry 10% on their delays and their checks.
set typical_only [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_check $typical_only

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------
# core_clk: ingress
# ----------------------------------------------------------------------

set ingress_inputs [get_ports {ing_valid ing_data* ing_sop ing_eop ing_bytes* ing_queue* ing_hash*}]

set_input_delay  -max 400 {*}[at_mean_arrival core_clk] $ingress_inputs
set_input_delay  -min 0   {*}[at_mean_arrival core_clk] $ingress_inputs
set_output_delay -max 450 {*}[at_mean_arrival core_clk] [get_ports ing_ready]
set_output_delay -min 0   {*}[at_mean_arrival core_clk] [get_ports ing_ready]

# ----------------------------------------------------------------------
# tool_clk0..3: AXI4-Stream masters
# ----------------------------------------------------------------------

foreach port {0 1 2 3} {
    set stream_outputs [get_ports "tx${port}_tdata* tx${port}_tkeep* tx${port}_tlast tx${port}_tuser tx${port}_tvalid"]
    set_input_delay  -max 1150 {*}[at_mean_arrival tool_clk$port] [get_ports tx${port}_tready]
    set_input_delay  -min 0    {*}[at_mean_arrival tool_clk$port] [get_ports tx${port}_tready]
    set_output_delay -max 1000 {*}[at_mean_arrival tool_clk$port] $stream_outputs
    set_output_delay -min 0    {*}[at_mean_arrival tool_clk$port] $stream_outputs
}

# ----------------------------------------------------------------------
# apb_clk: APB4 slave
# ----------------------------------------------------------------------

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]

set_input_delay  -max 5000 {*}[at_mean_arrival apb_clk] $apb_inputs
set_input_delay  -min 0    {*}[at_mean_arrival apb_clk] $apb_inputs
set_output_delay -max 5000 {*}[at_mean_arrival apb_clk] $apb_outputs
set_output_delay -min 0    {*}[at_mean_arrival apb_clk] $apb_outputs

# ----------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------
# Chain 0 is the top's core_clk chain and chain 1 its apb_clk chain.
# Chains 2+2p and 3+2p are the core_clk and tool_clk chains of tool
# port p. scan_en is launched from the core side of the tester
# interface.

set core_scan_in [get_ports {scan_en scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8]}]
set core_scan_out [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8]}]

set_input_delay  -max 400 {*}[at_mean_arrival core_clk] $core_scan_in
set_input_delay  -min 0   {*}[at_mean_arrival core_clk] $core_scan_in
set_output_delay -max 450 {*}[at_mean_arrival core_clk] $core_scan_out
set_output_delay -min 0   {*}[at_mean_arrival core_clk] $core_scan_out

set_input_delay  -max 5000 {*}[at_mean_arrival apb_clk] [get_ports {scan_in[1]}]
set_input_delay  -min 0    {*}[at_mean_arrival apb_clk] [get_ports {scan_in[1]}]
set_output_delay -max 5000 {*}[at_mean_arrival apb_clk] [get_ports {scan_out[1]}]
set_output_delay -min 0    {*}[at_mean_arrival apb_clk] [get_ports {scan_out[1]}]

foreach port {0 1 2 3} {
    set chain [expr {3 + 2 * $port}]
    set_input_delay  -max 1150 {*}[at_mean_arrival tool_clk$port] [get_ports "scan_in\[$chain\]"]
    set_input_delay  -min 0    {*}[at_mean_arrival tool_clk$port] [get_ports "scan_in\[$chain\]"]
    set_output_delay -max 1000 {*}[at_mean_arrival tool_clk$port] [get_ports "scan_out\[$chain\]"]
    set_output_delay -min 0    {*}[at_mean_arrival tool_clk$port] [get_ports "scan_out\[$chain\]"]
}

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

set reset_pins [get_ports {core_rst_n apb_rst_n tool_rst_n*}]

# Raw resets are asynchronous and reach only reset synchronizers and the
# handshake gates. One core period, the fastest clock that any of them
# reaches, bounds their spread.
set_max_delay 833.3 -ignore_clock_latency -from $reset_pins
# No hold relation exists between an asynchronous pin and any clock.
set_false_path -hold -from $reset_pins

# ing_ready is gated by the raw core_rst_n pin, so it falls as the reset
# asserts. The pin must settle within one core period, which leaves
# 383.3 ps across the die after the 450 ps output budget.
set_max_delay 833.3 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_ports ing_ready]

# apb_pready is gated by the raw apb_rst_n pin. One APB period, less the
# 5000 ps output budget.
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_rst_n] -to [get_ports apb_pready]

# txp_tvalid is gated inside tool port p by the raw tool_rst_np pin. One
# tool period less the 1000 ps output budget leaves 1560 ps, of which the
# partition takes 1510 ps.
foreach port {0 1 2 3} {
    set_max_delay 2560 -ignore_clock_latency -from [get_ports tool_rst_n$port] -to [get_ports tx${port}_tvalid]
}

# ----------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------
# The tool_clk crossings lie inside the partitions and are bounded there.

# APB bridge request toggle into its core_clk synchronizer, with the
# address, strobes and write data held stable behind it. One core period
# keeps the held bits settled before the toggle leaves the synchronizer.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Asynchronous clocks, synchronized destination: no hold relation.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Acknowledge toggle and held read data and error back to apb_clk. The
# faster clock's period keeps the data well inside the two APB cycles
# that the toggle spends in its synchronizer.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Asynchronous clocks, synchronized destination: no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
