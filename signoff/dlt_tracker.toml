include = "signoff/dlt_tracker.limits.toml"
design = "designs/dlt_tracker.json"

[files]
synth = "build/dlt_tracker/1_synth.v"
odb = "build/dlt_tracker/6_final.odb"
gds = "build/dlt_tracker/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dlt_tracker.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dlt_tracker.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, and the chains are stitched after the clock tree"

# PARTITION BENCH
# The spine returns a page credit at least every fourth cycle, so the block's
# bench never fills the page queue. This bench holds pg_credit itself. Its
# full-log walks time wk_busy at the pin, which the block's bench sees only
# through STATUS reads on pclk.
[[extra_bench]]
top = "dlt_tracker_tb"
files = ["tb/dlt_tracker_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=pagefill", "+test=fulllog", "+test=logorders"]

# PORT BUDGETS
# Derived from the block's port delays and the spine's flop-to-flop budget
# in the budgets note.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ev_idle"
output_ns = [0.0, 0.700]

[[timing.port]]
name = "ev_*"
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "cr_*"
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "pg_*"
input_ns = [0.0, 0.730]
output_ns = [0.0, 0.700]

[[timing.port]]
name = "ep_*"
input_ns = [0.0, 0.730]

[[timing.port]]
name = "wk_*"
input_ns = [0.0, 0.730]
output_ns = [0.0, 0.700]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.730]

[[timing.port]]
name = "init_busy"
output_ns = [0.0, 0.700]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "dlt_walker"
text = ["end else if (sealed) begin"]
reason = "wk_start arrives four cycles after ep_flip, in the cycle in which the log seals again, so the walker never waits in SEAL"
