DESIGN = dlt_tracker

# FLOORPLAN
# floorplan.tcl rounds the die up to 0.432 um in width and 2.16 um in height,
# so that memories and pins meet the sites, rows and tracks.
DIE_WIDTH = 137.808
DIE_HEIGHT = 105.84
# The margins keep the rails and their vias inside the die and off its edges.
CORE_MARGIN_X = 0.432
CORE_MARGIN_Y = 1.08
MACRO_HALO = 1.08
# Memory rows north and south with the bank columns between, and an ingress
# strip wide enough for all four queues, so that none straddles a memory
# column. The band between the rows stays open to placement (run r14).
ARRANGEMENT = rows
BAND_BLOCKAGE = 0
BANK_PATTERN = bank[^0-9]*([0-3])
LOG_PATTERN = log[^0-9]*([01])
INGRESS_WIDTH = 28.0
SLICE_PINS = ev_valid ev_ready ev_data cr_*
SPINE_PINS = pg_* ep_* wk_* ev_idle init_busy rst_n scan_* test_mode
CLOCK_PIN = clk
CLOCK_PIN_LENGTH = 0.48
CLOCK_KEEPOUT = 0.6
PIN_LAYER_H = M4
PIN_LAYER_V = M5

# POWER GRID
PDN_STRAP_WIDTH = 0.12
PDN_STRAP_PITCH = 5.4
PDN_STRAP_OFFSET = 1.2
# A pair of straps beside each memory keep-out whose rows would otherwise end
# more than half a pitch from a strap (pdn.tcl). Twice as many straps at a
# 2.7 um pitch also met the drop limit, but cost 30 ps of setup at global
# route and left scan-enable pins without access (run r29).
PDN_EDGE_STRAPS = 1
PDN_M4_PITCH = 10.8
# A VDD rail lies on every odd multiple of 0.27 um above the core edge.
PDN_M4_OFFSET = 1.35
MAX_SUPPLY_LAYER = M5

# PLACEMENT
DENSITY_MARGIN = 0.10
SCAN_ENABLE = scan_en

# SCAN
# Chains are cut from a serpentine order through bands of five rows.
SCAN_CHAINS = clk:0-4
SCAN_BAND_HEIGHT = 5.4

# CLOCK TREE
# LVT buffers, as for the flops. Small clusters keep the leaf slew under the
# 60 ps that sign-off allows at the typical corner.
CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_ROOT_BUF = BUFx16f_ASAP7_75t_L
CTS_CLUSTER_SIZE = 16
CTS_CLUSTER_DIAMETER = 30
MEMORY_CLOCK_PIN = clk
MEMORY_CLOCK_CELL = BUFx12f_ASAP7_75t_L
# Registers on port paths further than this from the mean arrival move to a
# leaf within reach that is closer to it.
PORT_REGISTER_TOLERANCE = 12
PORT_REGISTER_REACH = 20
# Margins for what routing and the other level take. Flat timing reads hold
# inside a partition a few ps worse than the partition alone.
SETUP_MARGIN = 10
HOLD_MARGIN = 8
HOLD_MAX_BUFFER_PERCENT = 30
# Every clock gate takes this cell before the tree and moves to the centre of
# its registers (cts_tree.tcl).
CLOCK_GATE_CELL = ICGx4_ASAP7_75t_L
# Leaves whose registers span more than this (half-perimeter, um) are cut
# into parts with a driver each, before the tree is judged (cts_tree.tcl).
CLOCK_LEAF_SPAN = 24
# With feed "driver" the cut leaves hang one buffer below their old driver, so
# that the nets above keep their loads; "parent" hangs the new drivers beside
# the old one. In a trial at global route, "driver" left no clock pin over
# 60 ps at SS (570 without the cut), for a spread of 149 ps against 132.
CLOCK_LEAF_FEED = driver
# A clock gate whose registers stand in several channels between the memory
# columns (at least this wide, um) gets a copy for each further channel
# before the tree is built (clock_leaves.tcl).
CLOCK_GATE_CHANNELS = 5
# Every clock net above the leaves gets pins in one memory channel at most:
# the pins of each further channel get a copy of the net's driver at that
# channel's band end (clock_leaves.tcl). In run r21, 52 clock nets of the
# tree had pins deep in two or three channels and were routed round the
# memory columns, the bank branches' gates and level-3 nets at about twice
# the capacitance that the builder had balanced.
CLOCK_CHANNEL_SPLIT = 1
# Slew repair keeps this many percent below the limit, for the wire that
# routing adds to the estimate: run r06 routed 27 pins up to 50 ps over the
# 320 ps limit.
SLEW_MARGIN = 20

# ROUTING
MIN_ROUTING_LAYER = M2
# Clock nets stay on M4 and up. On M2 and M3, a leaf net that had to go round
# a memory took 245 ps at FF after global routing.
MIN_CLOCK_ROUTING_LAYER = M4
MAX_ROUTING_LAYER = M5
ROUTING_ADJUSTMENT = 0.15
ROUTING_ITERATIONS = 20
DETAILED_ROUTE_ITERATIONS = 64

# ECO
# Repair on the routed database with extracted parasitics (eco.tcl): setup
# with the scan enable low, then hold with it free. The hold margin leaves
# room for the few ps that the top's flat timing reads worse.
ECO_SETUP_MARGIN = 0
ECO_HOLD_MARGIN = 4
ECO_MAX_BUFFER_PERCENT = 10
# The spine inputs' registers stand on the ungated branch, early at SS and
# late at FF against the port budget's reference (run r18: 2.9 ps between
# setup at SS and hold at FF, RSZ-0064). Buffers before an endpoint that
# still misses hold after the touch-up's repair may take one of these, the
# one that balances setup at SS and hold at FF best (hold_swap.tcl). The
# large LVT buffers grow least from FF to SS.
ECO_HOLD_SWAP_CELLS = BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx8_ASAP7_75t_R BUFx16f_ASAP7_75t_R
# The own IR check read 0.90% of VSS drop on the rail along the north memory
# row's foot, which pdngen left with one stack in 22 um, and 0.84% of VDD at a
# memory clock buffer where a rail begins 3.7 um from its first stack. Both
# are mended on the routed database (grid_eco.tcl): the missing stacks are
# copied in, and a memory clock buffer with no stack within ECO_GRID_REACH
# (half the strap pitch) moves to the nearest free place, up to
# ECO_GRID_WINDOW along and ECO_GRID_ROWS rows across, with one within
# ECO_GRID_TARGET on both rails.
ECO_GRID_REACH = 2.7
ECO_GRID_TARGET = 1.5
ECO_GRID_WINDOW = 8.0
ECO_GRID_ROWS = 4
