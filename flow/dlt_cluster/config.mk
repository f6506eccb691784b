DESIGN = dlt_cluster

# FLOORPLAN
# floorplan.tcl sizes the die from the partition: two partitions and a
# channel between them in height, two partitions, two edge channels and the
# spine in width.
PARTITION = dlt_tracker
EDGE_CHANNEL = 10.8
MIDDLE_CHANNEL = 10.8
SPINE_WIDTH = 54.0
CORE_MARGIN_X = 0.432
CORE_MARGIN_Y = 1.08
MACRO_HALO = 1.08
TRACKER_PATTERN = trk([0-3])
PARITY_PATTERN = _p([01])_h([0-3])
PIN_LAYER_H = M4
PIN_LAYER_V = M5

# POWER GRID
PDN_STRAP_WIDTH = 0.12
PDN_STRAP_PITCH = 5.4
PDN_STRAP_OFFSET = 1.2
PDN_M4_PITCH = 10.8
PDN_M4_OFFSET = 1.35
PDN_TOP_WIDTH = 1.6
# The M8 pairs (VSS, then VDD 2.0 um above) are centred within 0.1 um of
# each partition's centre line, 54.0 um in the south and 169.56 um in the
# north, which lie 115.56 um apart, close to 25 pitches. Sign-off draws a
# partition's current at the M5 nodes on that line, which the M5-to-M8 via
# stacks nearest the line feed, one column of cuts on each 0.12 um M5 strap.
# Halving the pitch from 9.28 um doubled those stacks: on the grid of
# run r16 with the partitions' r16 currents, VDD went from 2.30% to 1.96% and
# VSS from 2.26% to 1.44%, where straps of 2.0 um at 9.28 um read 2.29% and
# 2.38% (run r17).
PDN_TOP_PITCH = 4.62
PDN_TOP_OFFSET = 1.07
# The partitions' grid halo (pdn.tcl): half the row keep-out.
PDN_PARTITION_HALO = 0.54
MAX_SUPPLY_LAYER = M9

# PLACEMENT
DENSITY_MARGIN = 0.10
SCAN_ENABLE = scan_en

# SCAN
SCAN_CHAINS = clk:20-21 pclk:22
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
# H-tree cells. All six taps take the same cell.
HTREE_CLOCK = clk
HTREE_ROOT_CELL = BUFx16f_ASAP7_75t_L
HTREE_TAP_CELL = BUFx12f_ASAP7_75t_L
HTREE_OTHER_CLOCKS = pclk
# Mean arrival from a partition's clock pin to its registers at SS, from the
# partition routed with its tree cut at the memory channels (run r22's
# trial, after the first ECO: 227.9 ps; 245.3 ps at global route in run
# r14). The spine taps get delay buffers until the spine's registers are
# clocked within the tolerance of the partitions' (cts_tree.tcl).
PARTITION_CLOCK_LATENCY = 228
SPINE_LATENCY_TOLERANCE = 15
SPINE_DELAY_CELL = BUFx4_ASAP7_75t_L
SPINE_DELAY_MAX_PAIRS = 12
# The H-tree's trunk, arms and legs keep twice the minimum spacing from their
# neighbours on M4, a free track on each side, and four times on M5 to M7
# (htree.tcl). Four times on M4 (96 nm) met the power grid's M4 landing pads
# at each M5 strap, 71 nm from the east arm's track, and the router took the
# east arm round all 17 of them (run r24's first try: 3.1 against 1.9 kohm
# to the east taps, which then saw their input 13 ps after the west ones).
HTREE_NDR_SPACING = M4 *2 M5:M7 *4
# Margins for what routing and the other level take. Flat timing reads hold
# inside a partition a few ps worse than the partition alone.
SETUP_MARGIN = 10
HOLD_MARGIN = 8
HOLD_MAX_BUFFER_PERCENT = 30
# Every clock gate takes this cell before the tree and moves to the centre of
# its registers (cts_tree.tcl).
CLOCK_GATE_CELL = ICGx4_ASAP7_75t_L
# Clock gates whose registers are among the latest may take their clock from
# above their leaf buffer, where that narrows the spread (cts_tree.tcl).
CLOCK_GATE_LIFT = 1
# Leaves whose registers span more than this (half-perimeter, um) are cut
# into parts with a driver each, before the tree is judged (cts_tree.tcl).
CLOCK_LEAF_SPAN = 24
# With feed "parent" the new drivers hang beside the old one, as the ECO
# stage's cut of run r09 did, whose top passed the clock slew check; "driver"
# hangs them one buffer below it.
CLOCK_LEAF_FEED = parent
# Slew repair keeps this many percent below the limit, for the wire that
# routing adds to the estimate: run r06 routed 27 pins up to 50 ps over the
# 320 ps limit.
SLEW_MARGIN = 20

# ROUTING
MIN_ROUTING_LAYER = M2
# Clock nets stay on M4 and up. On M2 and M3, a leaf net that had to go round
# a memory took 245 ps at FF after global routing.
MIN_CLOCK_ROUTING_LAYER = M4
MAX_ROUTING_LAYER = M7
ROUTING_ADJUSTMENT = 0.15
ROUTING_ITERATIONS = 20
DETAILED_ROUTE_ITERATIONS = 64

# ECO
# Repair on the routed database with extracted parasitics (eco.tcl): setup
# with the scan enable low, then hold with it free. Flat timing read hold on
# the partitions' paths into the spine registers 6.8 ps worse than the top on
# the partitions' views in run r16 (-6.0 ps against +0.8 ps at FF), so the
# top keeps 12 ps.
ECO_SETUP_MARGIN = 0
ECO_HOLD_MARGIN = 12
ECO_MAX_BUFFER_PERCENT = 10
# Flat timing read the block inputs into the partitions 18.7 ps worse than
# the top on the partitions' views in run r18, and 14.7 ps worse in run r22
# (slc1_ev_data[111] into u_trk1 at FF: +13.8 ps on the views, -0.9 ps flat),
# most of it the derates that the views lacked (abstract.tcl now adds them:
# 10.2 ps on that input at FF). During hold repair the partitions' clock pins
# take this hold uncertainty (ps) in place of the constraints' 10, for the
# 4.5 ps that the derates do not explain (partition_hold.tcl).
ECO_PARTITION_HOLD_UNCERTAINTY = 15
# The touch-up moves port registers clocked more than this (ps) from their
# mean on the extracted wires to a leaf within reach (um) behind the same
# gate (port_registers.tcl), judged at SS and FF. Sign-off allows 45.5 ps
# at SS.
ECO_PORT_CLOCK = clk
ECO_PORT_TOLERANCE = 30
ECO_PORT_REACH = 20
# The buffer that drives each spine tree's trunk takes the cell of this list
# that centres the arrivals of its registers on the partitions' (the middle
# of the earliest and latest arrival at a partition's registers, counted from
# its clock pin, at SS: 182.6 and 259.0 ps in the same trial), on the
# extracted wires (spine_trim.tcl). LVT and RVT buffers, from about the
# slowest to the fastest.
SPINE_TRIM_CELLS = BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
PARTITION_CLOCK_MIDDLE = 221

# CONSTRAINT CHECK
# The first stages of the reset synchronizers are bounded by set_max_delay
# from the raw reset pins, which carry no input delay, so check_setup lists
# them as unconstrained. signoff's constrained check judges them. The
# partitions' timing views are written in functional mode, which holds their
# scan outputs low, so the top's scan outputs 0 to 19 have no arc behind them.
SETUP_CHECK_EXEMPT = u_*reset*sync*stage1* scan_out[[][0-9][]] scan_out[[]1[0-9][]]
