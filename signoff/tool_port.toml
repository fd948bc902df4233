# ----------------------------------------------------------------------
# tool_port.toml  Partition sign-off configuration, 1.125 GHz grade
# ----------------------------------------------------------------------

include = ["signoff/tool_port.limits.toml", "signoff/tool_port.shared.toml"]
design  = "designs/tool_port.json"

# The functional mode comes first, as the main mode for power. Scan
# shift is the same at both grades.
[[mode]]
name = "func"
sdc  = ["constraints/tool_port.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tool_port.shift.sdc"]

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------
# Release 3.0's goals at 1.125 GHz: workload power at TT at most 5% over
# release 2.1's 5.82 mW, and hold at FF of at least 4.5 ps in both modes
# (specification, section 16).

[[goal]]
figure = "power_mw"
max    = 6.11

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.0045

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.0045
