# Macros, modes, ports, structure and crossings of afu, shared by the configurations of every release

# FIFO, SA banks and descriptor queue
[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/sram/fakeram7_128x64.v"]

[power]
workload = "$workload"
mode = "$power_mode"
from_ns = "$power_from"
to_ns = "$power_to"

# Test modes
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Port driver and load as the SDC sets them
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Functional pins under the tester
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.clock]]
name = "clk_test*"
modes = ["shift", "capture"]
uncertainty_ns = [0.008, 0.1]

# Structure
[[allow]]
what = "constant_output"
names = ["csr_bresp[0]", "csr_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so the low bit of a response is always 0"

[[allow]]
what = "unread_input"
names = ["ing_tkeep", "csr_awaddr[0]", "csr_awaddr[1]", "csr_araddr[0]", "csr_araddr[1]"]
reason = "the declared length frames each packet, so tkeep is not used; registers are 32-bit words, so the two low address bits are ignored"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops after the floorplan and stitches the chains after global placement"

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_bridge.request", "u_csr_bridge.acknowledge"]
reason = "four-phase request and acknowledge between clk_csr and clk_core, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr_bridge.request_addr", "u_csr_bridge.request_write", "u_csr_bridge.request_wdata", "u_csr_bridge.request_wstrb"]
reason = "held while the request is up; the core side captures them on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr_bridge.response_rdata", "u_csr_bridge.response_error"]
reason = "held while the acknowledge is up; the csr side captures them on its synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["reset_active"]
reason = "the core-in-reset flag, a level that lasts as long as the core reset, into a two-flop synchronizer on clk_csr"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_sync_core.reset_stage1", "u_reset_sync_core.reset_stage2"]
modes = ["func", "mbist"]
reason = "core reset pin into its synchronizer, asserted asynchronously and released on clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_csr_n"]
to = ["u_reset_sync_csr.reset_stage1", "u_reset_sync_csr.reset_stage2"]
modes = ["func", "mbist"]
reason = "csr reset pin into its synchronizer, asserted asynchronously and released on clk_csr"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_csr_n"]
reason = "the synchronizers assert at once, so the flops that take their output as a synchronous reset see the assertion at any time; each reaches its reset value at the next edge, well inside the minimum reset length, and the release is synchronous. In capture mode the synchronizers are bypassed and the tester drives the resets"
