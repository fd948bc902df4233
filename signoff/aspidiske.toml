# ----------------------------------------------------------------------
# aspidiske.toml  Top-level sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/aspidiske.limits.toml"
design  = "designs/aspidiske.json"

[files]
synth = "build/aspidiske/synth/aspidiske.v"
def   = "build/aspidiske/final/aspidiske.def"
gds   = "build/aspidiske/final/aspidiske.gds"

[[mode]]
name = "func"
sdc  = ["constraints/aspidiske.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/aspidiske.shift.sdc"]

[[macro]]
name  = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[vars]
views = "build/tool_port/abstract"

# Partition views: the abstract's LEF and a timing view a corner, the
# partition's own GDS
[[macro]]
name = "tool_port"
lef  = "$views/tool_port.lef"
gds  = "build/tool_port/final/tool_port.gds"
lib  = { slow = "$views/tool_port_ss.lib", typical = "$views/tool_port_tt.lib", fast = "$views/tool_port_ff.lib" }

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by location after placement"

# ----------------------------------------------------------------------
# Port budgets in shift mode and for the scan ports
# ----------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = "ing_*"
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = "tx*"
modes     = ["shift"]
input_ns  = [0.0, 1.150]
output_ns = [0.0, 1.000]

[[timing.port]]
name      = "apb_p*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
