# ----------------------------------------------------------------------
# aspidiske.shared.toml  Sign-off settings of both grades
# ----------------------------------------------------------------------

[files]
synth = "build/aspidiske/synth/aspidiske.v"
def   = "build/aspidiske/final/aspidiske.def"
gds   = "build/aspidiske/final/aspidiske.gds"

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

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.request_toggle", "u_apb_bridge.ack_toggle"]
reason = "request and acknowledge toggles of the APB bridge, one level change an access"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.stage1", "u_core_reset.stage2", "u_apb_bridge.u_core_alive.stage1", "u_apb_bridge.u_core_alive.stage2",
          "u_apb_bridge.u_release_1.stage1", "u_apb_bridge.u_release_1.stage2"]
reason = "outside pin, asserted asynchronously and released through a synchronizer in the core and APB domains; the bridge's core side release chain starts from it too"

[[crossing]]
scheme = "reset"
from   = ["apb_rst_n"]
to     = ["u_apb_bridge.u_apb_reset.stage1", "u_apb_bridge.u_apb_reset.stage2"]
reason = "outside pin, asserted asynchronously and released through a synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_apb_bridge.u_release_3.stage2"]
reason = "release of the bridge's core side, asserted asynchronously with core_rst_n and released on apb_clk two edges after the last clear of the request toggle, then synchronized on core_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.hold_addr", "u_apb_bridge.hold_write", "u_apb_bridge.hold_strb", "u_apb_bridge.hold_wdata"]
reason = "held stable from the request toggle until the acknowledge; the core side loads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.reg_rdata", "u_regs.reg_err"]
reason = "the response is held until the next access and taken on apb_clk only after the synchronized acknowledge"

[[crossing]]
scheme = "other"
from   = ["tool_rst_n*"]
to     = ["u_port*.tool_rst_n"]
reason = "each partition synchronizes its own tool reset; the partition's sign-off lists its synchronizers"

[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
to     = ["u_ingress.expect_first", "u_ingress.i0_valid", "u_port*.core_rst_n"]
reason = "ing_ready is gated by the raw reset so that no cell is taken once the reset asserts; the two I0 registers that a transfer loads are cleared by the synchronized reset, which asserts with the pin, so a value caught at the assertion is cleared on the next edge. Each partition synchronizes its own core reset"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot[0]", "apb_pprot[1]", "apb_pprot[2]", "apb_penable"]
reason = "registers are word aligned and protection is not checked; the bridge starts an access on psel and answers no earlier than the access phase, so penable adds nothing"

[[allow]]
what   = "unread_input"
names  = ["ing_sop"]
reason = "the packet start is the first cell after reset or after ing_eop, as the interface states; ing_sop is only checked against that framing by a simulation assertion"
