# ----------------------------------------------------------------------
# aspidiske_1200.toml  Top-level sign-off configuration, 1.2 GHz grade
# ----------------------------------------------------------------------

include = ["signoff/aspidiske_1200.limits.toml", "signoff/aspidiske.shared.toml"]
design  = "designs/aspidiske_1200.json"

# The functional mode comes first, as the main mode for power. Scan
# shift is the same at both grades.
[[mode]]
name = "func"
sdc  = ["constraints/aspidiske_1200.func.sdc"]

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
report = "build/signoff/tool_port_1200/report.json"

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------
# Release 3.0's goals at 1.2 GHz: workload power at TT at most the
# macros' fixed 64 mW plus the rest of the 1.125 GHz goal scaled by the
# clock, and hold at FF of at least 5 ps in both modes (specification,
# section 16).

[[goal]]
figure = "power_mw"
max    = 106.6

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.005
