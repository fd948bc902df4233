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
