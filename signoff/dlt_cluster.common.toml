[[mode]]
name = "func"
sdc = ["constraints/dlt_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dlt_cluster.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "dlt_ram2p_128x64"
lef = "views/dlt_ram2p_128x64.lef"
lib = { typical = "views/dlt_ram2p_128x64.lib" }
model = ["models/dlt_ram2p_128x64.sv"]

[[macro]]
name = "dlt_tracker"
lef = "build/dlt_tracker/dlt_tracker.lef"
gds = "build/dlt_tracker/6_final.gds"
lib = { slow = "build/dlt_tracker/dlt_tracker_SS.lib", typical = "build/dlt_tracker/dlt_tracker_TT.lib", fast = "build/dlt_tracker/dlt_tracker_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, and the chains are stitched after the clock tree"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words, so the two low address bits are ignored, as the interface note says"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "an access is taken on apb_psel in its setup phase, so the access phase needs no apb_penable"

# CROSSINGS
# The shift-mode entries come first: test_mode bypasses the reset
# synchronizers, so the raw resets reach the flops directly in scan.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "presetn"]
reason = "in scan, test_mode bypasses the reset synchronizers, and the tester drives the resets"

[[crossing]]
scheme = "synchroniser"
from = ["request_toggle", "response_toggle"]
reason = "the APB request and the core response each change one toggle, which the other domain samples with a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset_pclk_sync.stage1", "u_core_reset_sync.stage1"]
reason = "the core reset is asynchronous at the port and sampled by a two-flop synchronizer in each domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_apb_reset_clk_sync.stage1", "u_apb_reset_sync.stage1"]
reason = "the APB reset is asynchronous at the port and sampled by a two-flop synchronizer in each domain"

[[crossing]]
scheme = "qualified"
from = ["request_write", "request_code", "response_error", "response_data"]
reason = "held while its toggle crosses, and taken only once the synchronized toggle has changed"

# PORT DRIVERS, LOADS AND SHIFT-MODE BUDGETS
# The functional budgets of slc*, qry_* and apb_* are the specification's.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "slc*"
load_ff = 4

[[timing.port]]
name = "qry_*"
load_ff = 8

[[timing.port]]
name = "apb_*"
load_ff = 8

[[timing.port]]
name = "scan_out*"
load_ff = 4

[[timing.port]]
name = "slc*"
modes = ["shift"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "qry_*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in[22]"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out[22]"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "dlt_walker"
text = ["end else if (sealed) begin"]
reason = "wk_start arrives four cycles after ep_flip, in the cycle in which the log seals again, so the walker never waits in SEAL"
