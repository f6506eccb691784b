# Cluster top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 22000                     # twice the top's own estimate of 11,000

[timing]
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909                 # 1.1 GHz
uncertainty_ns = [0.010, 0.027]   # hold, setup

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                  # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0                  # APB at 100 MHz
uncertainty_ns = [0.010, 0.027]

[[timing.port]]
name = "slc*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "qry_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[limits]
ir_drop_pct = 2.25                # top share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.dlt_ram2p_128x64 = 3.0

[[goal]]
figure = "bench_events_per_kcycle"
min = 7900                        # eight events a cycle

[[goal]]
figure = "bench_inserts_per_kcycle"
min = 980                         # one page insert a cycle

[[goal]]
figure = "die_area_um2"
max = 79000                       # four partitions at 53%, 12 um channels, spine: about 350 x 216 um, or 350 x 225 um with 105.8 um partitions; about 1.6:1
