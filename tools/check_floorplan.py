import argparse
import os
import re
import sys

import odb
from openroad import Design, Tech

# SPECIFICATION
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.02      # placed partition, standard cells over rows
CHANNEL_MAX_UM = 12.0
CHAIN_MAX_FLOPS = 1500
CLOCK_PIN_RADIUS_UM = 3.0
LAYERS = {
    "dlt_tracker": {"MAX_ROUTING_LAYER": "M5", "MAX_SUPPLY_LAYER": "M5"},
    "dlt_cluster": {"MAX_ROUTING_LAYER": "M7", "MAX_SUPPLY_LAYER": "M9"},
}
PARTITION_ORIENT = {0: "R0", 1: "MX", 2: "MY", 3: "R180"}

parser = argparse.ArgumentParser()
parser.add_argument("level", choices=sorted(LAYERS))
parser.add_argument("--odb", help="placed database (default build/LEVEL/4_place.odb)")
parser.add_argument("--settings", help="flow settings (default flow/LEVEL/config.mk)")
parser.add_argument("--chains-odb", help="database with the scan chains stitched (default: the placed one)")
args = parser.parse_args()
database = args.odb or f"build/{args.level}/4_place.odb"
settings_file = args.settings or f"flow/{args.level}/config.mk"

results = []


def report(item, passed, detail):
    results.append((item, "PASS" if passed else "FAIL", detail))


def open_item(item, detail):
    results.append((item, "OPEN", detail))


# SETTINGS
settings = {}
try:
    for line in open(settings_file):
        match = re.fullmatch(r"([A-Z_0-9]+) *= *(.*?) *", line.rstrip("\n"))
        if match:
            settings[match.group(1)] = match.group(2)
except OSError as error:
    print(f"check_floorplan: {error}")
    sys.exit(2)

for name, expected in LAYERS[args.level].items():
    report(f"settings:{name}", settings.get(name) == expected,
           f"{settings.get(name, 'missing')} (must be {expected})")

# DATABASE
tech = Tech()
design = Design(tech)
try:
    design.readDb(database)
except Exception as error:
    print(f"check_floorplan: cannot read {database}: {error}")
    sys.exit(2)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
layer_order = {layer.getName(): layer.getRoutingLevel()
               for layer in block.getDataBase().getTech().getLayers() if layer.getRoutingLevel() > 0}


def um(value):
    return value / dbu


def plain(name):
    return name.replace("\\", "")


def bus_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", plain(name))
    return (match.group(1), int(match.group(2))) if match else (plain(name), 0)


def pin_box(bterm):
    pins = bterm.getBPins()
    if not pins or not pins[0].getBoxes():
        return None
    return pins[0].getBoxes()[0]


def signal_bterms():
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def pin_edge(inst):
    """Side of a macro that holds its signal pins, from the placed pin shapes."""
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = iterm.getBBox()
        xs.append((box.xMin() + box.xMax()) / 2)
    if not xs:
        return None, None
    box = inst.getBBox()
    middle = sum(xs) / len(xs)
    return ("west" if middle < (box.xMin() + box.xMax()) / 2 else "east"), middle


def macros():
    return [inst for inst in block.getInsts() if inst.isBlock()]


# PLACEMENT GRID AND KEEP-OUTS
site_width = None
row_height = None
for row in block.getRows():
    site_width = row.getSite().getWidth()
    row_height = row.getSite().getHeight()
    break
rows = []
for row in block.getRows():
    box = row.getBBox()
    rows.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlap_area(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0



for inst in macros():
    name = plain(inst.getName())
    box = inst.getBBox()
    orient = inst.getOrient()
    report(f"macro:{name}:orientation_legal", orient in ("R0", "MX", "MY", "R180"), orient)
    report(f"macro:{name}:placed", inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
           inst.getPlacementStatus())
    on_grid = (site_width is not None and (box.xMin() - core.xMin()) % site_width == 0
               and (box.yMin() - core.yMin()) % row_height == 0)
    report(f"macro:{name}:on_grid", on_grid, f"at {um(box.xMin()):.3f} {um(box.yMin()):.3f}")
    halo = inst.getHalo()
    if halo is None:
        report(f"macro:{name}:keepout", False, "no halo")
        continue
    keep = (box.xMin() - halo.xMin(), box.yMin() - halo.yMin(),
            box.xMax() + halo.xMax(), box.yMax() + halo.yMax())
    crossing = [row for row in rows if overlap_area(row, keep) > 0]
    report(f"macro:{name}:keepout", min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) > 0
           and not crossing, f"halo {um(halo.xMin()):.2f} um, {len(crossing)} rows inside")

# PINS ON M4 AND M5
bterms = signal_bterms()
unplaced = [plain(bterm.getName()) for bterm in bterms if pin_box(bterm) is None]
report("pins:placed", not unplaced, f"{len(unplaced)} unplaced {' '.join(unplaced[:5])}")
wrong_layer = [plain(bterm.getName()) for bterm in bterms
               if pin_box(bterm) is not None and pin_box(bterm).getTechLayer().getName() not in ("M4", "M5")]
report("pins:layers", not wrong_layer, f"{len(wrong_layer)} off M4 and M5 {' '.join(wrong_layer[:5])}")


def side(bterm):
    box = pin_box(bterm)
    if box is None:
        return None
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    return "inside"


def centre_y(bterm):
    box = pin_box(bterm)
    return (box.yMin() + box.yMax()) / 2


def centre_x(bterm):
    box = pin_box(bterm)
    return (box.xMin() + box.xMax()) / 2


# SUPPLY LAYERS
max_supply = layer_order[LAYERS[args.level]["MAX_SUPPLY_LAYER"]]
supply_layers = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia():
                    supply_layers.add(box.getTechLayer().getName())
report("supply:layers", supply_layers and max(layer_order[name] for name in supply_layers) <= max_supply,
       " ".join(sorted(supply_layers, key=layer_order.get)) or "no grid")

# SIGNAL WIRES
max_signal = layer_order[LAYERS[args.level]["MAX_ROUTING_LAYER"]]
high_wires = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None and layer.getRoutingLevel() > max_signal:
            high_wires += 1
report("signal:layers", high_wires == 0, f"{high_wires} wire segments above "
       f"{LAYERS[args.level]['MAX_ROUTING_LAYER']}")


# PARTITION
def check_tracker():
    bank_pattern = re.compile(settings.get("BANK_PATTERN", "bank[^0-9]*([0-3])"))
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        # Fillers and decaps are left out, so that the rule also reads a filled layout.
        if master.isBlock() or master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER"):
            continue
        cell_area += master.getWidth() * master.getHeight()
    row_area = sum((row[2] - row[0]) * (row[3] - row[1]) for row in rows)
    utilization = cell_area / row_area if row_area else 0
    report("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"{utilization:.3f} (target {UTILIZATION} +/- {UTILIZATION_TOLERANCE})")

    # Bank memories in one row with facing pin edges, banks 0 and 1 north
    banks = {}
    for inst in macros():
        bank = bank_pattern.search(plain(inst.getName()))
        if bank:
            kind = "state" if inst.getMaster().getName() == "fakeram_256x64" else "count"
            banks.setdefault(int(bank.group(1)), {})[kind] = inst
    middle = (die.yMin() + die.yMax()) / 2
    for bank in range(4):
        pair = banks.get(bank, {})
        if set(pair) != {"state", "count"}:
            report(f"bank{bank}:memories", False, f"found {sorted(pair)}")
            continue
        count_side, count_x = pin_edge(pair["count"])
        state_side, state_x = pin_edge(pair["state"])
        facing = (count_x < state_x and count_side == "east" and state_side == "west") or \
                 (state_x < count_x and state_side == "east" and count_side == "west")
        same_row = pair["count"].getBBox().yMin() == pair["state"].getBBox().yMin()
        report(f"bank{bank}:pins_face_pipeline", facing and same_row,
               f"count {pair['count'].getOrient()} pins {count_side}, "
               f"state {pair['state'].getOrient()} pins {state_side}")
        north = pair["state"].getBBox().yMin() > middle
        report(f"bank{bank}:row", north == (bank < 2), "north" if north else "south")

    # Pin sides and the clock pin
    slice_patterns = settings.get("SLICE_PINS", "ev_* cr_*").split()
    spine_patterns = settings.get("SPINE_PINS", "").split()

    def matches(bterm, patterns):
        base = bus_key(bterm.getName())[0]
        return any(re.fullmatch(pattern.replace("*", ".*"), base) for pattern in patterns)

    slice_bterms = [bterm for bterm in bterms if matches(bterm, slice_patterns)]
    spine_bterms = [bterm for bterm in bterms if matches(bterm, spine_patterns)]
    wrong = [plain(bterm.getName()) for bterm in slice_bterms if side(bterm) != "west"]
    report("pins:slice_west", slice_bterms and not wrong, f"{len(slice_bterms)} pins, {len(wrong)} off the west edge")
    wrong = [plain(bterm.getName()) for bterm in spine_bterms
             if side(bterm) != "east" or centre_y(bterm) > middle]
    report("pins:spine_east_south", spine_bterms and not wrong,
           f"{len(spine_bterms)} pins, {len(wrong)} outside the south half of the east edge")
    widths = {}
    for bterm in slice_bterms:
        base = bus_key(bterm.getName())[0]
        widths[base] = widths.get(base, 0) + 1
    spans = {}
    for bterm in slice_bterms:
        base, index = bus_key(bterm.getName())
        if widths[base] % 4 == 0 and pin_box(bterm) is not None:
            bank = index // (widths[base] // 4)
            low, high = spans.get(bank, (None, None))
            y = centre_y(bterm)
            spans[bank] = (y if low is None else min(low, y), y if high is None else max(high, y))
    ordered = len(spans) == 4 and all(spans[bank][0] > spans[bank + 1][1] for bank in range(3))
    report("pins:bank_order", ordered, "bank groups from north to south " +
           " ".join(f"{bank}:{um(spans[bank][0]):.1f}-{um(spans[bank][1]):.1f}" for bank in sorted(spans)))
    clock = block.findBTerm(settings.get("CLOCK_PIN", "clk"))
    box = pin_box(clock) if clock else None
    if box is None:
        report("pins:clock_centre", False, "no clock pin")
    else:
        distance = um(max(abs(centre_x(clock) - (die.xMin() + die.xMax()) / 2),
                          abs(centre_y(clock) - middle)))
        report("pins:clock_centre", box.getTechLayer().getName() == "M5" and distance <= CLOCK_PIN_RADIUS_UM,
               f"{box.getTechLayer().getName()}, {distance:.2f} um from the centre")


# TOP
def check_cluster():
    partitions = {}
    for inst in macros():
        match = re.search(settings.get("TRACKER_PATTERN", "trk([0-3])"), plain(inst.getName()))
        if match and inst.getMaster().getName() == "dlt_tracker":
            partitions[int(match.group(1))] = inst
    report("partitions:found", sorted(partitions) == [0, 1, 2, 3], f"{sorted(partitions)}")
    for index, inst in sorted(partitions.items()):
        report(f"partition:u_trk{index}:orientation", inst.getOrient() == PARTITION_ORIENT[index],
               f"{inst.getOrient()} (must be {PARTITION_ORIENT[index]})")
    if sorted(partitions) == [0, 1, 2, 3]:
        boxes = {index: inst.getBBox() for index, inst in partitions.items()}
        channels = {
            "west_north": boxes[0].xMin() - die.xMin(),
            "west_south": boxes[1].xMin() - die.xMin(),
            "east_north": die.xMax() - boxes[2].xMax(),
            "east_south": die.xMax() - boxes[3].xMax(),
            "middle_west": boxes[0].yMin() - boxes[1].yMax(),
            "middle_east": boxes[2].yMin() - boxes[3].yMax(),
        }
        for name, width in channels.items():
            report(f"channel:{name}", 0 <= um(width) <= CHANNEL_MAX_UM, f"{um(width):.2f} um")

    # Bloom memories: parity 0 north, parity 1 south, pins facing the middle
    parity_pattern = re.compile(settings.get("PARITY_PATTERN", "_p([01])_h([0-3])"))
    centre_x_die = (die.xMin() + die.xMax()) / 2
    middle = (die.yMin() + die.yMax()) / 2
    blooms = [inst for inst in macros() if parity_pattern.search(plain(inst.getName()))]
    report("bloom:found", len(blooms) == 8, f"{len(blooms)} memories")
    for inst in blooms:
        parity = int(parity_pattern.search(plain(inst.getName())).group(1))
        box = inst.getBBox()
        north = box.yMin() > middle
        pin_side, _ = pin_edge(inst)
        inward = "east" if (box.xMin() + box.xMax()) / 2 < centre_x_die else "west"
        report(f"bloom:{plain(inst.getName())}", north == (parity == 0) and pin_side == inward,
               f"parity {parity} {'north' if north else 'south'}, pins {pin_side}")

    # Slice edges and the north centre
    for bterm in bterms:
        match = re.match(r"slc(\d)_", plain(bterm.getName()))
        if match:
            expected = "west" if int(match.group(1)) < 2 else "east"
            if side(bterm) != expected:
                report(f"pins:{plain(bterm.getName())}", False, f"{side(bterm)} (must be {expected})")
    slice_count = sum(1 for bterm in bterms if re.match(r"slc\d_", plain(bterm.getName())))
    report("pins:slices", slice_count > 0, f"{slice_count} slice pins checked")
    if sorted(partitions) == [0, 1, 2, 3]:
        spine_low = partitions[0].getBBox().xMax()
        spine_high = partitions[2].getBBox().xMin()
        north_centre = [bterm for bterm in bterms
                        if re.match(r"(clk|pclk|apb_|qry_)", plain(bterm.getName()))]
        wrong = [plain(bterm.getName()) for bterm in north_centre
                 if side(bterm) != "north" or not spine_low <= centre_x(bterm) <= spine_high]
        report("pins:north_centre", north_centre and not wrong,
               f"{len(north_centre)} pins, {len(wrong)} outside the north edge of the spine")


if args.level == "dlt_tracker":
    check_tracker()
else:
    check_cluster()

# SCAN CHAINS
# A chain starts at a scan input port and follows QN to SI, through buffers,
# inverters and lockup latches. SI on the flop's own D net, a tie or any other
# port means not stitched.
# The chains are stitched on the database with the clock tree, so they are
# read from that one where it is given.
THROUGH = {"BUF": "A", "INV": "A", "HB": "A", "DLL": "D", "DHL": "D"}
chain_block = block
if args.chains_odb:
    if not os.path.isfile(args.chains_odb):
        print(f"check_floorplan: no database {args.chains_odb}")
        sys.exit(2)
    chain_db = odb.dbDatabase.create()
    try:
        chain_db = odb.read_db(chain_db, args.chains_odb)
    except Exception as error:
        chain_db = None
        print(f"check_floorplan: cannot read {args.chains_odb}: {error}")
    if chain_db is None or chain_db.getChip() is None:
        print(f"check_floorplan: no design in {args.chains_odb}")
        sys.exit(2)
    chain_block = chain_db.getChip().getBlock()
scan_flops = [inst for inst in chain_block.getInsts() if re.match(r"SDF[HL]x", inst.getMaster().getName())]


def chain_source(net):
    for _ in range(16):
        if net is None:
            return None
        if any(re.match(r"scan_in\b", plain(bterm.getName())) for bterm in net.getBTerms()):
            return "port"
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        master = driver.getInst().getMaster().getName()
        if re.match(r"SDF[HL]x", master) and driver.getMTerm().getName() == "QN":
            return driver.getInst()
        through = next((pin for prefix, pin in THROUGH.items() if master.startswith(prefix)), None)
        if through is None:
            return None
        net = driver.getInst().findITerm(through).getNet()
    return None


successor = {}
heads = []
unstitched = 0
for flop in scan_flops:
    si = flop.findITerm("SI").getNet()
    source = chain_source(si) if si is not None and si != flop.findITerm("D").getNet() else None
    if source is None:
        unstitched += 1
    elif source == "port":
        heads.append(flop)
    else:
        successor[source.getName()] = flop
if not scan_flops:
    report("chains:flops", False, "no scan flops")
elif unstitched:
    open_item("chains:stitched", f"not stitched: {unstitched} of {len(scan_flops)} scan flops have no chain "
              f"predecessor, so chain lengths are unknown")
else:
    lengths = []
    for head in heads:
        length, flop = 1, head
        while flop.getName() in successor and length <= len(scan_flops):
            flop = successor[flop.getName()]
            length += 1
        lengths.append(length)
    covered = sum(lengths)
    report("chains:cover", covered == len(scan_flops), f"{covered} of {len(scan_flops)} scan flops on chains "
           f"from scan inputs")
    report("chains:length", lengths and max(lengths) <= CHAIN_MAX_FLOPS,
           f"{len(lengths)} chains, longest {max(lengths, default=0)} flops (limit {CHAIN_MAX_FLOPS})")

# PENDING
# An item that misses can be listed in signoff/pending under
# floorplan_ITEM (colon as underscore) with its reason. A listed item that
# passes fails, so that a stale row is removed.
pending = {}
if os.path.exists("signoff/pending"):
    for line in open("signoff/pending"):
        words = line.split(None, 1)
        if words and words[0].startswith("floorplan_"):
            pending[words[0]] = words[1].strip() if len(words) > 1 else ""
for index, (item, status, detail) in enumerate(results):
    key = "floorplan_" + item.replace(":", "_")
    if key in pending:
        if status == "PASS":
            results[index] = (item, "FAIL", f"passes, so the pending row {key} must be removed")
        else:
            results[index] = (item, "PEND", f"{detail} (pending: {pending[key]})")

# SUMMARY
width = max(len(item) for item, _, _ in results)
for item, status, detail in results:
    print(f"{status:4}  {item:{width}}  {detail}")
failed = [item for item, status, _ in results if status not in ("PASS", "PEND")]
print(f"check_floorplan {args.level}: {sum(1 for _, status, _ in results if status == 'PASS')} passed, "
      f"{sum(1 for _, status, _ in results if status == 'FAIL')} failed, "
      f"{sum(1 for _, status, _ in results if status == 'OPEN')} open, "
      f"{sum(1 for _, status, _ in results if status == 'PEND')} pending")
# Leave without the interpreter's teardown, where SWIG reports every Rect that
# OpenDB handed out as a leak.
sys.stdout.flush()
os._exit(1 if failed else 0)
