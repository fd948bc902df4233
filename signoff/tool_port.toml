# ----------------------------------------------------------------------
# tool_port.toml  Partition sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/tool_port.limits.toml"
design  = "designs/tool_port.json"

[files]
synth = "build/tool_port/synth/tool_port.v"
def   = "build/tool_port/final/tool_port.def"
gds   = "build/tool_port/final/tool_port.gds"

[[mode]]
name = "func"
sdc  = ["constraints/tool_port.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tool_port.shift.sdc"]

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
