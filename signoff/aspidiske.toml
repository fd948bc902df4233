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
