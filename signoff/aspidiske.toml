# ----------------------------------------------------------------------
# aspidiske.toml  Top-level sign-off configuration, 1.125 GHz grade
# ----------------------------------------------------------------------

include = ["signoff/aspidiske.limits.toml", "signoff/aspidiske.shared.toml"]
design  = "designs/aspidiske.json"

# The functional mode comes first, as the main mode for power. Scan
# shift is the same at both grades.
[[mode]]
name = "func"
sdc  = ["constraints/aspidiske.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/aspidiske.shift.sdc"]

# Partition views: the abstract's LEF and a timing view a corner, the
# partition's own GDS and the verdict of its run at this grade
[[macro]]
name = "tool_port"
lef  = "$views/tool_port.lef"
gds  = "build/tool_port/final/tool_port.gds"
lib  = { slow = "$views/tool_port_ss.lib", typical = "$views/tool_port_tt.lib", fast = "$views/tool_port_ff.lib" }
# The partition's own run at this grade. Without this line the check
# takes whichever run of the partition lies under build/signoff, which
# may be the 1.2 GHz grade's, whose power is 0.11 mW higher a copy.
report = "build/signoff/tool_port/report.json"

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------
# Release 3.0's goals at 1.125 GHz: workload power at TT at most 5% over
# release 2.1's 98.9 mW, and hold at FF of at least 5 ps in both modes
# (specification, section 16).

[[goal]]
figure = "power_mw"
max    = 103.9

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.005
