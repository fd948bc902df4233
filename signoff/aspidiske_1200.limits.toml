# ------------------------------------------------------------------
# aspidiske_1200.limits.toml Top-level limits of the 1.2 GHz grade
# ------------------------------------------------------------------

kind = "block"
kit = "asap7"
cells = 32000                      # top level alone: twice the 16,000-cell estimate

[limits]
ir_drop_pct = 1.5                  # top share of the 2% per rail; the partition holds 0.5

[routing]
top_layer = "M7"                   # top-level signals up to M7
top_supply_layer = "M9"            # M8 and M9 carry power

[power]
macro_mw.fakeram7_256x256 = 5.0    # IR analysis: 5 mW per 256x256 bank
macro_mw.fakeregfile_128x64 = 1.5  # IR analysis: 1.5 mW per two-port macro
macro_mw.fakeregfile_64x64 = 1.5

# functional mode clocks

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8333                 # 1.2 GHz grade
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "tool_clk*"
modes = ["func"]
period_ns = 2.56                   # 390.625 MHz
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0                   # 100 MHz
uncertainty_ns = [0.010, 0.300]

# scan shift clocks: every clock port at 100 MHz

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "tool_clk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "apb_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# functional port budgets

[[timing.port]]
name = "ing_*"                     # ingress cell interface on core_clk
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]           # ing_ready
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tx*"                       # AXI4-Stream masters on tool_clk0..3
modes = ["func"]
input_ns = [0.0, 1.150]            # tready
output_ns = [0.0, 1.000]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_p*"                    # APB4 slave on apb_clk
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# throughput, from the testbench's sustained workload; the bench counts
# 288 Gb/s for one cell per core cycle, which is 307.2 Gb/s at 1.2 GHz

[[goal]]
figure = "bench_write_gbps"        # one cell written per core cycle
min = 288.0

[[goal]]
figure = "bench_read_gbps"         # one cell read per core cycle
min = 288.0

[[goal]]
figure = "bench_tool_min_gbps"     # slowest tool port
min = 25.0

[[goal]]
figure = "grade_write_gbps"        # cells written at 1.2 GHz
value = "bench_write_gbps * 1.0666667"
min = 307.2

[[goal]]
figure = "grade_read_gbps"         # cells read at 1.2 GHz
value = "bench_read_gbps * 1.0666667"
min = 307.2

# outline at RTL freeze: 52% utilization, routed, in a 2.5:1 core

[[goal]]
figure = "die_area_um2"
max = 118500.0
