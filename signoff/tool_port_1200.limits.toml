# ------------------------------------------------------------------
# tool_port_1200.limits.toml Partition limits of the 1.2 GHz grade
# ------------------------------------------------------------------

kind = "block"
kit = "asap7"
cells = 48000                      # one partition: twice the 24,000-cell estimate

[limits]
ir_drop_pct = 0.5                  # partition share of the 2% per rail; the top holds 1.5

[routing]
top_layer = "M6"                   # partitions use M1 to M6
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 1.5   # IR analysis: 1.5 mW per two-port macro

# functional mode clocks

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8333                 # 1.2 GHz grade
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "tool_clk"
modes = ["func"]
period_ns = 2.56                   # 390.625 MHz
uncertainty_ns = [0.010, 0.060]

# scan shift clocks: every clock port at 100 MHz

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "tool_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.060]

# outline at RTL freeze: 55% utilization, routed

[[goal]]
figure = "die_area_um2"
max = 7300.0
