# ----------------------------------------------------------------------
# tool_port_1200.func.sdc  Partition, functional mode, 1.2 GHz grade
# ----------------------------------------------------------------------
# Times in ps, capacitance in fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name core_clk -period 833.3  [get_ports core_clk]
create_clock -name tool_clk -period 2560.0 [get_ports tool_clk]

set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks tool_clk]
set_clock_uncertainty -hold  10 [get_clocks {core_clk tool_clk}]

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

# The crossing FIFO macro has a typical view only, so it carries 10%
# on its delays and its checks.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------
# core_clk: partition boundary
# ----------------------------------------------------------------------
# Every core_clk pin is registered in the partition and in the top, so
# the 833.3 ps cycle is split between the two levels. The top keeps
# 530 ps for its launching register and up to 250 um of M7 route from
# the read row or the notification registers to the north edge of the
# partition. The partition keeps 303.3 ps, which holds its 25 ps of
# uncertainty, the setup of the pin register and a short path from a
# north-edge pin to a register placed beside it.

set core_inputs [get_ports {enq_* drop_* cell_* reg_req reg_write reg_addr* reg_wdata* reg_strb*}]
set core_outputs [get_ports {deq_* reg_ack reg_rdata* reg_err}]

set_input_delay  -max 530 {*}[at_mean_arrival core_clk] $core_inputs
set_input_delay  -min 0   {*}[at_mean_arrival core_clk] $core_inputs
set_output_delay -max 530 {*}[at_mean_arrival core_clk] $core_outputs
set_output_delay -min 0   {*}[at_mean_arrival core_clk] $core_outputs

# ----------------------------------------------------------------------
# tool_clk: AXI4-Stream master
# ----------------------------------------------------------------------
# The top budgets are 1150 ps for tready and 1000 ps for the outputs at
# the die pins. The partition abuts the south edge with its stream pins
# above the die pins, and 50 ps is kept for that drop.

set_input_delay  -max 1200 {*}[at_mean_arrival tool_clk] [get_ports tx_tready]
set_input_delay  -min 0    {*}[at_mean_arrival tool_clk] [get_ports tx_tready]
set_output_delay -max 1050 {*}[at_mean_arrival tool_clk] [get_ports {tx_tdata* tx_tkeep* tx_tlast tx_tuser tx_tvalid}]
set_output_delay -min 0    {*}[at_mean_arrival tool_clk] [get_ports {tx_tdata* tx_tkeep* tx_tlast tx_tuser tx_tvalid}]

# ----------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------
# Chain 0 is on core_clk and chain 1 on tool_clk. scan_en reaches both
# domains and is launched from the core side of the tester interface.

# scan_in[0] and scan_out[0] meet the top's scan pins at its north edge,
# about 350 um from a partition's north edge, behind the top's 400 ps
# input and 450 ps output budgets. At 833.3 ps the buffered route takes
# 170 ps, so the top keeps 600 ps in and 650 ps out.
set_input_delay  -max 530 {*}[at_mean_arrival core_clk] [get_ports scan_en]
set_input_delay  -max 600 {*}[at_mean_arrival core_clk] [get_ports {scan_in[0]}]
set_input_delay  -min 0   {*}[at_mean_arrival core_clk] [get_ports {scan_en scan_in[0]}]
set_output_delay -max 650 {*}[at_mean_arrival core_clk] [get_ports {scan_out[0]}]
set_output_delay -min 0   {*}[at_mean_arrival core_clk] [get_ports {scan_out[0]}]

set_input_delay  -max 1200 {*}[at_mean_arrival tool_clk] [get_ports {scan_in[1]}]
set_input_delay  -min 0    {*}[at_mean_arrival tool_clk] [get_ports {scan_in[1]}]
set_output_delay -max 1050 {*}[at_mean_arrival tool_clk] [get_ports {scan_out[1]}]
set_output_delay -min 0    {*}[at_mean_arrival tool_clk] [get_ports {scan_out[1]}]

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# Raw resets are asynchronous and reach only the reset synchronizers and
# the handshake gates. One core period bounds their spread, because
# tool_rst_n also feeds a synchronizer on core_clk.
set_max_delay 833.3 -ignore_clock_latency -from [get_ports {core_rst_n tool_rst_n}]
# No hold relation exists between an asynchronous pin and any clock.
set_false_path -hold -from [get_ports {core_rst_n tool_rst_n}]

# tx_tvalid is the AND of its register and the raw tool_rst_n pin, so
# it falls as the reset asserts. The pin must settle within one tool
# period, which leaves 1510 ps inside after the 1050 ps output budget.
set_max_delay 2560 -ignore_clock_latency -from [get_ports tool_rst_n] -to [get_ports tx_tvalid]

# ----------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------

# Gray write pointer into the tool-side synchronizer, and sideband words
# held stable behind it. The pointer can step every core cycle, so one
# core period keeps a tool edge from sampling a code two words ahead.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tool_clk]
# The two clocks are asynchronous and the synchronizers absorb any
# overlap, so hold is not checked across them.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tool_clk]

# Gray read pointer and the tool-side status into core_clk synchronizers.
# Bounded by the faster clock like the write pointer.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks tool_clk] -to [get_clocks core_clk]
# Asynchronous clocks, synchronized destination: no hold relation.
set_false_path -hold -from [get_clocks tool_clk] -to [get_clocks core_clk]
