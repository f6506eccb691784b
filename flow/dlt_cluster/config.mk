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
PDN_TOP_PITCH = 10.8
PDN_TOP_OFFSET = 2.0
MAX_SUPPLY_LAYER = M9

# PLACEMENT
DENSITY_MARGIN = 0.10
SCAN_ENABLE = scan_en

# ROUTING
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7

# CONSTRAINT CHECK
# The first stages of the reset synchronizers are bounded by set_max_delay
# from the raw reset pins, which carry no input delay, so check_setup lists
# them as unconstrained. signoff's constrained check judges them. Until the
# chains are stitched, the partitions' scan outputs are tied low and have no
# arc in the partition's timing view, so the top's scan outputs 0 to 19 are
# exempt too. That entry goes with the stitching.
SETUP_CHECK_EXEMPT = u_*reset*sync*stage1* scan_out[[][0-9][]] scan_out[[]1[0-9][]]
