# ----------------------------------------------------------------------
# tool_port_1200.toml  Partition sign-off configuration, 1.2 GHz grade
# ----------------------------------------------------------------------

include = ["signoff/tool_port_1200.limits.toml", "signoff/tool_port.shared.toml"]
design  = "designs/tool_port_1200.json"

# The functional mode comes first, as the main mode for power. Scan
# shift is the same at both grades.
[[mode]]
name = "func"
sdc  = ["constraints/tool_port_1200.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tool_port.shift.sdc"]

# scan_in[0] and scan_out[0] cross the top to its north scan pins behind
# their 400 and 450 ps budgets, which leaves the partition 233.3 ps of the
# 833.3 ps cycle in and 183.3 ps out.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.600]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.650]

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------
# Release 3.0's goals at 1.2 GHz: workload power at TT at most the
# FIFO's fixed 1.5 mW plus the rest of the 1.125 GHz goal scaled by the
# clock, and hold at FF of at least 4.5 ps in both modes (specification,
# section 16).

[[goal]]
figure = "power_mw"
max    = 6.42

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.0045

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.0045
