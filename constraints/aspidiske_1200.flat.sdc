# ----------------------------------------------------------------------
# aspidiske_1200.flat.sdc  Partition crossings, flat timing, 1.2 GHz grade
# ----------------------------------------------------------------------
# Times in ps. Read after aspidiske_1200.func.sdc or aspidiske.shift.sdc
# by the flat timing check only.
#
# The flat run reads each tool_port copy's own netlist, so the crossing
# FIFO inside copy N meets the top's clocks: core_clk on its write side
# and tool_clkN on its read side. The top's own constraints have no such
# paths, because there each copy is a timing model. The bounds are the
# partition's (tool_port constraints, clock domain crossings): one core
# period without clock latency, which is 833.3 ps in functional mode and
# 10000 ps in shift mode, and no hold relation between the asynchronous
# clocks, whose destinations are synchronizers.

set core_period [get_property [get_clocks core_clk] period]
foreach port {0 1 2 3} {
    # Gray write pointer and the sideband words held stable behind it.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tool_clk$port]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tool_clk$port]
    # Gray read pointer and the tool-side status into core_clk.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks tool_clk$port] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks tool_clk$port] -to [get_clocks core_clk]
}
