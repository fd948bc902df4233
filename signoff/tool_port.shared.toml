# ----------------------------------------------------------------------
# tool_port.shared.toml  Sign-off settings of both grades
# ----------------------------------------------------------------------

[files]
synth = "build/tool_port/synth/tool_port.v"
def   = "build/tool_port/final/tool_port.def"
gds   = "build/tool_port/final/tool_port.gds"

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement"

# ----------------------------------------------------------------------
# Partition pin budgets: every boundary pin is registered on both sides,
# and the top keeps 530 ps of the core cycle for its register and M7 wire
# ----------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name     = "enq_*"
input_ns = [0.0, 0.530]

[[timing.port]]
name     = "drop_*"
input_ns = [0.0, 0.530]

[[timing.port]]
name     = "cell_*"
input_ns = [0.0, 0.530]

[[timing.port]]
name      = "reg_*"
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name      = "deq_*"
output_ns = [0.0, 0.530]

[[timing.port]]
name      = "tx_*"
input_ns  = [0.0, 1.200]
output_ns = [0.0, 1.050]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.write_gray", "u_fifo.read_gray", "u_fifo.align_req", "u_fifo.align_ack"]
reason = "Gray-coded FIFO pointers, one bit changing a step, and the realignment request and acknowledge levels"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.stage1", "u_core_reset.stage2", "u_core_reset_tool.stage1", "u_core_reset_tool.stage2"]
reason = "outside pin, asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "reset"
from   = ["tool_rst_n"]
to     = ["u_tool_reset.stage1", "u_tool_reset.stage2", "u_tool_reset_core.stage1", "u_tool_reset_core.stage2"]
reason = "outside pin, asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.g_side[*].stored"]
to     = ["u_fifo.flight_side"]
reason = "sideband words are read only behind the synchronized write pointer, which passes a word only after it is written and held"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]", "reg_strb[2]", "reg_strb[3]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register bus carries the APB's full word; port registers are word aligned and at most 16 bits wide, so the byte offset, the upper strobes and the upper data bits are not read"
