# Tracker partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 50000                     # twice the estimate of 25,000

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

[limits]
ir_drop_pct = 0.75                # partition share of the 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_256x32 = 3.0

[[goal]]
figure = "die_area_um2"
max = 14600                       # outline at 53% standard-cell utilization: 137.4 x 101.5 um, or up to two more 2.16 um row bands (137.4 x 105.8 um)
