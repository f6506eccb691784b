import math
import os
import re
import sys

import odb
import utl
from openroad import Design, Tech

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
M4_PITCH = 0.048
M4_OFFSET = 0.012
M5_PITCH = 0.048
M5_OFFSET = 0.012
PIN_WIDTH = 0.024
PIN_LENGTH = 0.24
PIN_SLOT = 4 * M4_PITCH    # closest pin spacing along an edge

tech = Tech()
design = Design(tech)
build = os.environ["BUILD_DIR"]
design.readDb(f"{build}/2_1_floorplan_init.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
layers = block.getDataBase().getTech()


def um(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


def fail(message):
    utl.report(f"floorplan: {message}")
    sys.exit(1)


# GRID HELPERS
def snap(value, pitch, offset=0.0, direction=0):
    """Nearest point of offset + k * pitch; direction -1 or 1 rounds down or up."""
    steps = (value - offset) / pitch
    rounding = {-1: math.floor, 0: round, 1: math.ceil}[direction]
    return offset + rounding(steps - 1e-9 * direction) * pitch


def aligned(target, origin, step, residue, direction):
    """The point of origin + k * step nearest to target, not below it for
    direction 1 and not above it for -1, that leaves residue modulo the track
    pitch."""
    base = snap(target, step, origin, direction)
    signs = (direction,) if direction else (1, -1)
    for count in range(32):
        for sign in signs:
            candidate = base + sign * count * step
            if (to_dbu(candidate) - to_dbu(residue)) % to_dbu(M4_PITCH) == 0:
                return candidate
    fail(f"no grid point near {target:.3f} um")


def macro_y(target, direction):
    """A row boundary where the memories' M4 pins also meet the M4 tracks."""
    return aligned(target, um(block.getCoreArea().yMin()), ROW_HEIGHT, 0.0, direction)


def macro_x(target, direction=0):
    core = block.getCoreArea()
    return snap(target, SITE_WIDTH, um(core.xMin()), direction)


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(to_dbu(x), to_dbu(y))
    inst.setPlacementStatus("FIRM")
    halo = to_dbu(float(os.environ["MACRO_HALO"]))
    if inst.getHalo() is None:
        odb.dbBox_create(inst, halo, halo, halo, halo)
    box = inst.getBBox()
    utl.report(f"macro {inst.getName()} {inst.getMaster().getName()} {orient} "
          f"at {um(box.xMin()):.3f} {um(box.yMin()):.3f}")


def width_of(inst):
    return um(inst.getMaster().getWidth())


def height_of(inst):
    return um(inst.getMaster().getHeight())


# PINS
def bus_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name.replace("\\", ""))
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def matches(name, patterns):
    base = bus_key(name)[0]
    return any(re.fullmatch(pattern.replace("*", ".*"), base) for pattern in patterns.split())


def make_pin(bterm, layer_name, x, y, horizontal):
    """Pin on a die edge (horizontal layer on east and west, vertical on north and south)."""
    layer = layers.findLayer(layer_name)
    die = block.getDieArea()
    half = to_dbu(PIN_WIDTH / 2)
    length = to_dbu(PIN_LENGTH)
    pin = odb.dbBPin_create(bterm)
    if horizontal:
        ym = to_dbu(y)
        if to_dbu(x) <= die.xMin():
            odb.dbBox_create(pin, layer, die.xMin(), ym - half, die.xMin() + length, ym + half)
        else:
            odb.dbBox_create(pin, layer, die.xMax() - length, ym - half, die.xMax(), ym + half)
    else:
        xm = to_dbu(x)
        if to_dbu(y) <= die.yMin():
            odb.dbBox_create(pin, layer, xm - half, die.yMin(), xm + half, die.yMin() + length)
        else:
            odb.dbBox_create(pin, layer, xm - half, die.yMax() - length, xm + half, die.yMax())
    pin.setPlacementStatus("FIRM")


def slots(low, high, count, pitch, offset):
    """count track positions spread evenly over [low, high], at least PIN_SLOT apart."""
    if count == 0:
        return []
    if (high - low) / PIN_SLOT < count:
        fail(f"{count} pins do not fit between {low:.2f} and {high:.2f} um")
    step = (high - low) / count
    positions = []
    for index in range(count):
        position = snap(low + (index + 0.5) * step, pitch, offset)
        if positions and position - positions[-1] < PIN_SLOT - 1e-6:
            position = snap(positions[-1] + PIN_SLOT, pitch, offset, 1)
        positions.append(position)
    return positions


def edge_pins(bterms, side, low, high, layer):
    """Spread bterms along an edge between low and high (north to south or west to east)."""
    die = block.getDieArea()
    horizontal = side in ("west", "east")
    if horizontal:
        positions = slots(low, high, len(bterms), M4_PITCH, M4_OFFSET)[::-1]
        x = um(die.xMin()) if side == "west" else um(die.xMax())
        for bterm, y in zip(bterms, positions):
            make_pin(bterm, layer, x, y, True)
    else:
        positions = slots(low, high, len(bterms), M5_PITCH, M5_OFFSET)
        y = um(die.yMax()) if side == "north" else um(die.yMin())
        for bterm, x in zip(bterms, positions):
            make_pin(bterm, layer, x, y, False)


def signal_bterms():
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def sorted_bterms(bterms):
    return sorted(bterms, key=lambda bterm: bus_key(bterm.getName()))


def bus_widths(bterms):
    widths = {}
    for bterm in bterms:
        base = bus_key(bterm.getName())[0]
        widths[base] = widths.get(base, 0) + 1
    return widths


# PARTITION
def place_rows(state, count, log, core_x0, core_x1, north_y, south_y, halo):
    """Columns from west to east: ingress strip, then for each bank column the
    count memory (pins east), the bank logic and the state memory (pins
    west), then the log memories (pins east) and the spine strip. Banks 0
    and 1 stand in the north row, 2 and 3 in the south row, and memory backs
    face each other across one halo."""
    ingress = float(os.environ["INGRESS_WIDTH"])
    memory_width = width_of(count[0]) + width_of(state[0])
    log_width = width_of(log[0])
    fixed = ingress + 2 * memory_width + log_width + 2 * halo
    free = core_x1 - core_x0 - fixed
    logic = free / 3
    if logic < 4 * halo:
        fail(f"core is {core_x1 - core_x0:.2f} um wide, too narrow for the bank columns")
    utl.report(f"bank logic channels {logic:.2f} um, spine strip {logic:.2f} um, ingress strip {ingress:.2f} um")

    x = core_x0 + ingress
    column_x = []
    for column in range(2):
        count_x = macro_x(x, 1)
        state_x = macro_x(count_x + width_of(count[0]) + logic, 1)
        column_x.append((count_x, state_x))
        x = state_x + width_of(state[0]) + halo
    log_x = macro_x(x, 1)
    for bank in range(4):
        row_y = north_y if bank < 2 else south_y
        count_x, state_x = column_x[bank % 2]
        place(count[bank], count_x, row_y, "MY")
        place(state[bank], state_x, row_y, "R0")
    place(log[0], log_x, north_y, "MY")
    place(log[1], log_x, south_y, "MY")

    # The band between the rows is the only way across a memory column on
    # M2 and M4, so global placement puts no cell in it where a column lies above and
    # below.
    # BAND_MARGIN keeps rows for cells along both edges of the band, so that
    # the space without cells between the memories stays within the 12 um
    # that the specification allows a plain channel.
    if os.environ.get("BAND_BLOCKAGE", "0") == "1":
        height = height_of(state[0])
        margin = float(os.environ.get("BAND_MARGIN", "0"))
        columns = [(column_x[0][0], column_x[0][0] + width_of(count[0])),
                   (column_x[0][1], column_x[1][0] + width_of(count[0])),
                   (column_x[1][1], log_x + log_width)]
        for x0, x1 in columns:
            blockage = odb.dbBlockage_create(block, to_dbu(x0 - halo), to_dbu(south_y + height + halo + margin),
                                             to_dbu(x1 + halo), to_dbu(north_y - halo - margin))
            # Soft, so that the taps stay and repair buffers may still land there
            blockage.setSoft()
            utl.report(f"placement blockage in the band at {x0 - halo:.2f} to {x1 + halo:.2f} um")


def place_staggered(state, count, log, core_x0, core_x1, north_y, south_y, halo):
    """Memories alternate between the north and the south row from west to
    east, so that a line across the partition meets at most one memory and
    no column blocks M2 and M4 over the full height. Each bank's pipeline
    stands above or below the other row's state memory, between its own two
    pin edges; the regions between two memory backs take the ingress queues.
    The logs close the sequence, pins east towards the spine strip."""
    sequence = [(count[0], "north", "MY"), (state[2], "south", "MY"),
                (state[0], "north", "R0"), (count[2], "south", "R0"),
                (count[1], "north", "MY"), (state[3], "south", "MY"),
                (state[1], "north", "R0"), (count[3], "south", "R0"),
                (log[0], "north", "MY"), (log[1], "south", "MY")]
    spacing = float(os.environ.get("STAGGER_SPACING", "0"))
    x = core_x0 + halo
    for inst, row, orient in sequence:
        x = macro_x(x, 1)
        place(inst, x, north_y if row == "north" else south_y, orient)
        x += width_of(inst) + spacing
    if x + halo > core_x1:
        fail(f"staggered memories reach {x:.2f} um, beyond the core")
    utl.report(f"spine strip {core_x1 - x - halo:.2f} um")


def floorplan_tracker():
    core = block.getCoreArea()
    core_x0, core_y0, core_x1, core_y1 = (um(value) for value in
                                          (core.xMin(), core.yMin(), core.xMax(), core.yMax()))
    halo = float(os.environ["MACRO_HALO"])
    bank_pattern = re.compile(os.environ["BANK_PATTERN"])
    log_pattern = re.compile(os.environ["LOG_PATTERN"])

    # Memories by master and by the bank or log index in their names
    state, count, log = {}, {}, {}
    for inst in block.getInsts():
        if not inst.isBlock():
            continue
        name = inst.getName()
        bank = bank_pattern.search(name)
        if inst.getMaster().getName() == "fakeram_256x64" and bank:
            state[int(bank.group(1))] = inst
        elif inst.getMaster().getName() == "fakeram7_256x32" and bank:
            count[int(bank.group(1))] = inst
        elif inst.getMaster().getName() == "fakeram7_256x32" and log_pattern.search(name):
            log[int(log_pattern.search(name).group(1))] = inst
        else:
            fail(f"memory {name} ({inst.getMaster().getName()}) has no place in the plan")
    if sorted(state) != [0, 1, 2, 3] or sorted(count) != [0, 1, 2, 3] or sorted(log) != [0, 1]:
        fail(f"expected four state, four count and two log memories, found "
             f"{sorted(state)}, {sorted(count)}, {sorted(log)}")

    memory_height = height_of(state[0])
    north_y = macro_y(core_y1 - memory_height, -1)
    south_y = macro_y(core_y0, 1)
    if north_y - south_y - memory_height < 2 * halo:
        fail("no routing gap between the memory rows")
    utl.report(f"band between memory rows {north_y - south_y - memory_height:.2f} um")
    arrangement = os.environ.get("ARRANGEMENT", "rows")
    if arrangement == "rows":
        place_rows(state, count, log, core_x0, core_x1, north_y, south_y, halo)
    elif arrangement == "staggered":
        place_staggered(state, count, log, core_x0, core_x1, north_y, south_y, halo)
    else:
        fail(f"unknown arrangement {arrangement}")

    # Slice pins on the west edge. A bus that splits into four equal parts
    # goes to the bank groups, bank 0 northmost.
    bterms = signal_bterms()
    slice_bterms = [bterm for bterm in bterms if matches(bterm.getName(), os.environ["SLICE_PINS"])]
    widths = bus_widths(slice_bterms)
    groups = {bank: [] for bank in range(4)}
    common = []
    for bterm in sorted_bterms(slice_bterms):
        base, index = bus_key(bterm.getName())
        if widths[base] % 4 == 0:
            groups[index // (widths[base] // 4)].append(bterm)
        else:
            common.append(bterm)
    layer = os.environ["PIN_LAYER_H"]
    if arrangement == "rows":
        # Each group beside its bank's row, and the rest in the band between
        # the memory rows, where the clean requests cross from the east.
        row_top = {0: core_y1, 1: north_y + memory_height / 2, 2: south_y + memory_height,
                   3: south_y + memory_height / 2}
        row_bottom = {0: north_y + memory_height / 2, 1: north_y, 2: south_y + memory_height / 2, 3: core_y0}
        for bank in range(4):
            edge_pins(groups[bank], "west", row_bottom[bank], row_top[bank], layer)
        edge_pins(common, "west", south_y + memory_height, north_y, layer)
    else:
        # The north row starts with a memory at the west edge, so every slice
        # pin sits below it, the clean requests between banks 1 and 2.
        ordered = groups[0] + groups[1] + common + groups[2] + groups[3]
        edge_pins(ordered, "west", core_y0, north_y - halo, layer)

    # Spine pins on the east edge from the south corner up, so that the
    # mirrored copies bring them next to the die centre
    spine_bterms = sorted_bterms([bterm for bterm in bterms
                                  if matches(bterm.getName(), os.environ["SPINE_PINS"])])
    both = [bterm.getName() for bterm in spine_bterms if bterm in slice_bterms]
    if both:
        fail(f"pins in both the slice and the spine group: {' '.join(both)}")
    spine_height = len(spine_bterms) * 2 * PIN_SLOT
    edge_pins(spine_bterms, "east", core_y0, core_y0 + spine_height, os.environ["PIN_LAYER_H"])

    # Clock pin on M5 at the centre, between two supply straps, so that the
    # top can drop a via onto it from M6
    clock = block.findBTerm(os.environ["CLOCK_PIN"])
    die = block.getDieArea()
    centre_x = um(die.xMin() + die.xMax()) / 2
    centre_y = um(die.yMin() + die.yMax()) / 2
    pitch = float(os.environ["PDN_STRAP_PITCH"])
    offset = float(os.environ["PDN_STRAP_OFFSET"])
    clock_x = snap(snap(centre_x, pitch, core_x0 + offset + pitch / 2), M5_PITCH, M5_OFFSET)
    layer = layers.findLayer(os.environ["PIN_LAYER_V"])
    pin = odb.dbBPin_create(clock)
    half_width = to_dbu(PIN_WIDTH / 2)
    half_length = to_dbu(float(os.environ["CLOCK_PIN_LENGTH"]) / 2)
    odb.dbBox_create(pin, layer, to_dbu(clock_x) - half_width, to_dbu(centre_y) - half_length,
                     to_dbu(clock_x) + half_width, to_dbu(centre_y) + half_length)
    pin.setPlacementStatus("FIRM")
    utl.report(f"clock pin {clock.getName()} on {layer.getName()} at {clock_x:.3f} {centre_y:.3f}")

    # A ring of M5 blockage keeps the partition's own wires off the pin's
    # surroundings, which the abstract leaves open for the top's via.
    keep = to_dbu(float(os.environ["CLOCK_KEEPOUT"]))
    x0, x1 = to_dbu(clock_x) - half_width, to_dbu(clock_x) + half_width
    y0, y1 = to_dbu(centre_y) - half_length, to_dbu(centre_y) + half_length
    for box in ((x0 - keep, y0 - keep, x0, y1 + keep), (x1, y0 - keep, x1 + keep, y1 + keep),
                (x0, y0 - keep, x1, y0), (x0, y1, x1, y1 + keep)):
        odb.dbObstruction_create(block, layer, *box)

    unplaced = [bterm.getName() for bterm in bterms if not bterm.getBPins()]
    if unplaced:
        fail(f"pins outside every group: {' '.join(unplaced[:10])}")


# TOP
# Slice s sits in quadrant (west, north): slices 0 and 1 west, even slices
# north, each mirrored so that its slice edge faces the die edge and its spine
# corner faces the die centre.
QUADRANTS = {0: ("west", "north", "R0"), 1: ("west", "south", "MX"),
             2: ("east", "north", "MY"), 3: ("east", "south", "R180")}


def floorplan_cluster():
    core = block.getCoreArea()
    die = block.getDieArea()
    core_x0, core_y0, core_x1, core_y1 = (um(value) for value in
                                          (core.xMin(), core.yMin(), core.xMax(), core.yMax()))
    halo = float(os.environ["MACRO_HALO"])
    edge = float(os.environ["EDGE_CHANNEL"])
    tracker_pattern = re.compile(os.environ["TRACKER_PATTERN"])
    parity_pattern = re.compile(os.environ["PARITY_PATTERN"])

    partitions, blooms = {}, {}
    for inst in block.getInsts():
        if not inst.isBlock():
            continue
        name = inst.getName()
        if inst.getMaster().getName() == os.environ["PARTITION"] and tracker_pattern.search(name):
            partitions[int(tracker_pattern.search(name).group(1))] = inst
        elif parity_pattern.search(name):
            match = parity_pattern.search(name)
            blooms[(int(match.group(1)), int(match.group(2)))] = inst
        else:
            fail(f"block {name} ({inst.getMaster().getName()}) has no place in the plan")
    if sorted(partitions) != [0, 1, 2, 3] or len(blooms) != 8:
        fail(f"expected four partitions and eight filter memories, found {sorted(partitions)}, {sorted(blooms)}")

    # PARTITIONS
    # A mirrored copy lands half a track off the grid unless its far edge
    # does, hence the residues.
    width = width_of(partitions[0])
    height = height_of(partitions[0])
    for index, inst in partitions.items():
        side, half, orient = QUADRANTS[index]
        flip_x = orient in ("MY", "R180")
        flip_y = orient in ("MX", "R180")
        residue_x = (0.024 - width) if flip_x else 0.0
        residue_y = (0.024 - height) if flip_y else 0.0
        if side == "west":
            x = aligned(um(die.xMin()) + edge, core_x0, SITE_WIDTH, residue_x, 0)
        else:
            x = aligned(um(die.xMax()) - edge - width, core_x0, SITE_WIDTH, residue_x, 0)
        if half == "north":
            y = aligned(core_y1 - height, core_y0, ROW_HEIGHT, residue_y, -1)
        else:
            y = aligned(core_y0, core_y0, ROW_HEIGHT, residue_y, 1)
        place(inst, x, y, orient)
    boxes = {index: inst.getBBox() for index, inst in partitions.items()}
    spine_x0 = um(boxes[0].xMax())
    spine_x1 = um(boxes[2].xMin())
    utl.report(f"channels: west {um(boxes[0].xMin() - die.xMin()):.2f} um, east "
          f"{um(die.xMax() - boxes[2].xMax()):.2f} um, middle {um(boxes[0].yMin() - boxes[1].yMax()):.2f} um, "
          f"spine {spine_x1 - spine_x0:.2f} um")

    # FILTER MEMORIES
    # Parity 0 in the north half and parity 1 in the south half, 2 x 2 each,
    # the west column pins east and the east column pins west, so that both
    # face the logic column in the middle of the spine. Row 0 of each group
    # lies at the die edge.
    memory_width = width_of(blooms[(0, 0)])
    memory_height = height_of(blooms[(0, 0)])
    west_x = macro_x(spine_x0 + 2 * halo, 1)
    east_x = macro_x(spine_x1 - 2 * halo - memory_width, -1)
    if east_x - west_x - memory_width < 4 * halo:
        fail("spine too narrow for two memory columns and their logic")
    for (parity, hash_index), inst in sorted(blooms.items()):
        row, column = divmod(hash_index, 2)
        if parity == 0:
            y = macro_y(core_y1 - (row + 1) * memory_height - row * 2 * halo, -1)
        else:
            y = macro_y(core_y0 + row * (memory_height + 2 * halo), 1)
        if column == 0:
            place(inst, west_x, y, "MY")
        else:
            place(inst, east_x, y, "R0")
    utl.report(f"spine logic column {east_x - west_x - memory_width:.2f} um")

    # SLICE PINS
    # Each slice port faces the partition pin that it feeds, straight across
    # the edge channel, so its port buffer sits on a short horizontal wire.
    bterms = signal_bterms()
    layer = os.environ["PIN_LAYER_H"]
    for bterm in bterms:
        match = re.match(r"slc(\d)_", bterm.getName())
        if not match:
            continue
        slice_index = int(match.group(1))
        targets = [iterm for iterm in bterm.getNet().getITerms()
                   if iterm.getInst() == partitions[slice_index]] if bterm.getNet() else []
        if not targets:
            fail(f"slice port {bterm.getName()} does not reach u_trk{slice_index} directly")
        box = targets[0].getBBox()
        y = snap(um(box.yMin() + box.yMax()) / 2, M4_PITCH, M4_OFFSET)
        x = um(die.xMin()) if QUADRANTS[slice_index][0] == "west" else um(die.xMax())
        make_pin(bterm, layer, x, y, True)

    # NORTH CENTRE PINS
    # Clock in the middle of the spine, the other ports spread on both sides.
    others = sorted_bterms([bterm for bterm in bterms if not bterm.getBPins()])
    clock = block.findBTerm("clk")
    others.remove(clock)
    others.insert(len(others) // 2, clock)
    edge_pins(others, "north", spine_x0 + 2 * halo, spine_x1 - 2 * halo, os.environ["PIN_LAYER_V"])


if block.getName() == "dlt_tracker":
    floorplan_tracker()
else:
    floorplan_cluster()

design.writeDb(f"{build}/2_2_floorplan_macros.odb")
