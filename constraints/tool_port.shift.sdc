# ----------------------------------------------------------------------
# tool_port.shift.sdc  Partition constraints, scan shift mode
# ----------------------------------------------------------------------
# Times in ps, capacitance in fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name tool_clk -period 10000 [get_ports tool_clk]

set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks tool_clk]
set_clock_uncertainty -hold  10 [get_clocks {core_clk tool_clk}]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Scan test: scan_mode holds every synchronized reset inactive, so shift
# reaches each flop.
set_case_analysis 1 [get_ports scan_mode]
# Shift: every scan flop takes its scan input and every clock gate is
# open through its test enable.
set_case_analysis 1 [get_ports scan_en]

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
# The functional budgets are kept. They are loose against 10 ns.

set core_inputs [get_ports {enq_* drop_* cell_* reg_req reg_write reg_addr* reg_wdata* reg_strb*}]
set core_outputs [get_ports {deq_* reg_ack reg_rdata* reg_err}]

set_input_delay  -max 530 {*}[at_mean_arrival core_clk] $core_inputs
set_input_delay  -min 0   {*}[at_mean_arrival core_clk] $core_inputs
set_output_delay -max 530 {*}[at_mean_arrival core_clk] $core_outputs
set_output_delay -min 0   {*}[at_mean_arrival core_clk] $core_outputs

# ----------------------------------------------------------------------
# tool_clk: AXI4-Stream master
# ----------------------------------------------------------------------

set_input_delay  -max 1200 {*}[at_mean_arrival tool_clk] [get_ports tx_tready]
set_input_delay  -min 0    {*}[at_mean_arrival tool_clk] [get_ports tx_tready]
set_output_delay -max 1050 {*}[at_mean_arrival tool_clk] [get_ports {tx_tdata* tx_tkeep* tx_tlast tx_tuser tx_tvalid}]
set_output_delay -min 0    {*}[at_mean_arrival tool_clk] [get_ports {tx_tdata* tx_tkeep* tx_tlast tx_tuser tx_tvalid}]

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------
# The tester drives and strobes the chains at 100 MHz with 3 ns on each
# side of the partition. Chain 0 is on core_clk, chain 1 on tool_clk.

set_input_delay  -max 3000 {*}[at_mean_arrival core_clk] [get_ports {scan_in[0]}]
set_input_delay  -min 0    {*}[at_mean_arrival core_clk] [get_ports {scan_in[0]}]
set_output_delay -max 3000 {*}[at_mean_arrival core_clk] [get_ports {scan_out[0]}]
set_output_delay -min 0    {*}[at_mean_arrival core_clk] [get_ports {scan_out[0]}]

set_input_delay  -max 3000 {*}[at_mean_arrival tool_clk] [get_ports {scan_in[1]}]
set_input_delay  -min 0    {*}[at_mean_arrival tool_clk] [get_ports {scan_in[1]}]
set_output_delay -max 3000 {*}[at_mean_arrival tool_clk] [get_ports {scan_out[1]}]
set_output_delay -min 0    {*}[at_mean_arrival tool_clk] [get_ports {scan_out[1]}]

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# Raw resets are asynchronous. In shift they reach only the synchronizer
# flops, whose outputs scan_mode overrides, and the handshake gate.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n tool_rst_n}]
# No hold relation exists between an asynchronous pin and any clock.
set_false_path -hold -from [get_ports {core_rst_n tool_rst_n}]

# ----------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------

# Chains never cross domains, so only functional crossing paths remain,
# and shift never captures them. One shift period bounds them.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tool_clk]
# Asynchronous clocks, synchronized destination: no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tool_clk]

# Same bound in the other direction.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks tool_clk] -to [get_clocks core_clk]
# Asynchronous clocks, synchronized destination: no hold relation.
set_false_path -hold -from [get_clocks tool_clk] -to [get_clocks core_clk]
