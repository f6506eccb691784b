import argparse
import csv
import json
import os

from openroad import Design, Tech

from common import Results, open_block, plain, read_block, stop

# SPECIFICATION
# Static drop per rail, as a share of the nominal supply: 3% for the block,
# shared as 0.75% in a partition and 2.25% at the top. The same drop is also
# printed against the slow corner's supply, for budgets made at that corner.
SUPPLY_V = 0.7
SLOW_SUPPLY_V = 0.63
DROP_LIMIT_PCT = {"dlt_tracker": 0.75, "dlt_cluster": 2.25}
BLOCK_LIMIT_PCT = 3.0
MACRO_MW = {"fakeram_256x64": 4.0, "fakeram7_256x32": 3.0, "dlt_ram2p_128x64": 3.0}
PARTITION = "dlt_tracker"
NETS = {"VDD": SUPPLY_V, "VSS": 0.0}

# The kit's platform gives M8 and M9 no resistance, which stops the analysis
# (PSM-0021). 0.01 kohm/um at the 0.04 um minimum width is 0.4 ohm a
# square, the figure that sign-off uses for M9.
TOP_LAYER_RC = {"M8": 0.01, "M9": 0.01}

parser = argparse.ArgumentParser()
parser.add_argument("level", choices=sorted(DROP_LIMIT_PCT))
parser.add_argument("--odb", help="database (default build/LEVEL/6_final.odb)")
parser.add_argument("--liberty", nargs="+", required=True, help="typical Liberty of cells, memories and partitions")
parser.add_argument("--sdc", help="functional constraints (default constraints/LEVEL.func.sdc)")
parser.add_argument("--rc", required=True, help="the platform's set_layer_rc script")
parser.add_argument("--spef", help="parasitics for the switching power (default none: pin loads only)")
parser.add_argument("--activity", type=float, default=0.2,
                    help="toggles per clock cycle on every net that is not a clock (default 0.2)")
parser.add_argument("--top-odb", default="build/dlt_cluster/6_final.odb",
                    help="partition only: the top, whose grid gives the partition's feed points")
parser.add_argument("--partition-power", default="build/checks/dlt_tracker/ir.json",
                    help="top only: the partition's own result, for its power")
parser.add_argument("--bump-pitch", type=float, default=50.0, help="top only: bump pitch of each rail in um")
parser.add_argument("--bump-size", type=float, default=16.0, help="top only: bump pad width in um")
parser.add_argument("--out", help="folder for feed points, voltages and ir.json (default build/checks/LEVEL)")
args = parser.parse_args()
database = args.odb or f"build/{args.level}/6_final.odb"
sdc = args.sdc or f"constraints/{args.level}.func.sdc"
out = args.out or f"build/checks/{args.level}"
os.makedirs(out, exist_ok=True)

results = Results("check_ir", "ir", f"{out}/ir.txt")
if os.path.exists(f"{out}/ir.json"):
    os.remove(f"{out}/ir.json")
tech = Tech()
design = Design(tech)


def tcl(command):
    """Runs one Tcl command and stops the check on any error it raises."""
    design.evalTclString(f"set ::check_status [catch {{{command}}} ::check_message]")
    if design.evalTclString("set ::check_status") != "0":
        stop("check_ir", f"{command.split()[0]} failed: {design.evalTclString('set ::check_message')}")
    return design.evalTclString("set ::check_message")


# DESIGN AND POWER
for path in args.liberty + [sdc, args.rc]:
    if not os.path.isfile(path):
        stop("check_ir", f"cannot read {path}: no such file")
for path in args.liberty:
    tcl(f"read_liberty {path}")
_, block = open_block("check_ir", database, design)
if block.getName() != args.level:
    stop("check_ir", f"{database} holds {block.getName()}, not {args.level}")
dbu = block.getDbUnitsPerMicron()
tcl(f"read_sdc {sdc}")
tcl(f"source {args.rc}")
if args.spef:
    if not os.path.isfile(args.spef):
        stop("check_ir", f"cannot read {args.spef}: no such file")
    tcl(f"read_spef {args.spef}")
for layer, resistance in TOP_LAYER_RC.items():
    tcl(f"set_layer_rc -layer {layer} -resistance {resistance}")
tcl(f"set_power_activity -global -activity {args.activity}")
tcl(f"set_power_activity -input -activity {args.activity}")
for net, volts in NETS.items():
    tcl(f"set_pdnsim_net_voltage -net {net} -voltage {volts}")

macro_mw = dict(MACRO_MW)
if args.level != PARTITION:
    try:
        with open(args.partition_power) as stream:
            partition = json.load(stream)
        macro_mw[PARTITION] = float(partition["power_mw"])
    except (OSError, ValueError, KeyError) as error:
        stop("check_ir", f"no partition power in {args.partition_power}: {error}")
    results.figure(f"{PARTITION} power {macro_mw[PARTITION]:.1f} mW from {args.partition_power} "
                   f"({partition.get('database', 'unknown database')})")

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
unknown = sorted({inst.getMaster().getName() for inst in macros} - set(macro_mw))
if unknown:
    stop("check_ir", f"no power assumed for {' '.join(unknown)}")


def sta_power(inst):
    """Total power of one instance by STA at the set activity, in watts."""
    name = plain(inst.getName()).replace("[", "\\[").replace("]", "\\]")
    values = tcl(f"sta::instance_power [get_cells {{{name}}}] [sta::cmd_scene]").split()
    return float(values[3]) if len(values) == 4 else 0.0


design_w = [float(value) for value in tcl("sta::design_power [sta::cmd_scene]").split()]
if not design_w or design_w[3] <= 0:
    stop("check_ir", "report_power gives no power")
macro_sta_w = {inst.getName(): sta_power(inst) for inst in macros}
assumed_w = {inst.getName(): macro_mw[inst.getMaster().getName()] / 1000 for inst in macros}
total_w = design_w[3] - sum(macro_sta_w.values()) + sum(assumed_w.values())
results.figure(f"{args.level}: power {1000 * total_w:.1f} mW at activity {args.activity} "
               f"(standard cells {1000 * (design_w[3] - design_w[19]):.1f}, "
               f"macros {1000 * sum(assumed_w.values()):.1f} as assumed for {len(macros)}, "
               f"{1000 * sum(macro_sta_w.values()):.1f} by their Liberty)")


# FEED POINTS
# Partition: where the top's via stacks land on the partition's supply pins,
# one set for each placed copy, moved into the partition's own coordinates.
# Top: no bump map is given yet, so bumps are assumed on a square grid for
# each rail, VDD and VSS a quarter pitch either side of the die centre in
# both directions, so that the two rails mirror each other. Each bump feeds
# the top straps under its pad.
pin_layer = {}


def partition_sources():
    top = read_block("check_ir", args.top_odb)
    pin_boxes = {}
    for net in NETS:
        bterm = block.findBTerm(net)
        boxes = [box for bpin in (bterm.getBPins() if bterm else []) for box in bpin.getBoxes()]
        if not boxes:
            stop("check_ir", f"{database} has no {net} pins")
        pin_layer[net] = max((box.getTechLayer() for box in boxes), key=lambda layer: layer.getRoutingLevel())
        pin_boxes[net] = [box for box in boxes if box.getTechLayer() == pin_layer[net]]
    width = block.getDieArea().dx()
    height = block.getDieArea().dy()
    copies = {}
    for inst in top.getInsts():
        if inst.getMaster().getName() != PARTITION:
            continue
        frame = inst.getBBox()
        if frame.getDX() != width or frame.getDY() != height:
            stop("check_ir", f"{inst.getName()} in {args.top_odb} is {frame.getDX()} x {frame.getDY()}, "
                             f"the partition {width} x {height}")
        orient = inst.getOrient()
        for net in NETS:
            points = []
            missed = 0
            for wire in top.findNet(net).getSWires():
                for box in wire.getWires():
                    if not box.isVia():
                        continue
                    via = box.getTechVia() or box.getBlockVia()
                    if via.getBottomLayer().getName() != pin_layer[net].getName():
                        continue
                    x = (box.xMin() + box.xMax()) // 2 - frame.xMin()
                    y = (box.yMin() + box.yMax()) // 2 - frame.yMin()
                    if not (0 <= x <= width and 0 <= y <= height):
                        continue
                    if orient in ("MY", "R180"):
                        x = width - x
                    if orient in ("MX", "R180"):
                        y = height - y
                    if not any(pin.xMin() <= x <= pin.xMax() and pin.yMin() <= y <= pin.yMax()
                               for pin in pin_boxes[net]):
                        missed += 1
                        continue
                    size = max(box.xMax() - box.xMin(), box.yMax() - box.yMin())
                    points.append((x / dbu, y / dbu, size / dbu))
            results.item(f"{inst.getName()}:{net}:feed", points and not missed,
                         f"{len(points)} via stacks from the top on {pin_layer[net].getName()} {net} pins, "
                         f"{missed} off them")
            copies.setdefault(inst.getName(), {})[net] = sorted(set(points))
    if not copies:
        stop("check_ir", f"{args.top_odb} holds no {PARTITION}")
    return copies


def top_layer(net):
    shapes = [box for wire in block.findNet(net).getSWires() for box in wire.getWires() if not box.isVia()]
    if not shapes:
        stop("check_ir", f"{net} has no grid")
    return max((box.getTechLayer() for box in shapes), key=lambda layer: layer.getRoutingLevel())


def bump_sources():
    die = block.getDieArea()
    pitch = args.bump_pitch * dbu
    points = {}
    for net, shift in (("VDD", -0.25), ("VSS", 0.25)):
        first_x = die.xCenter() + shift * pitch
        first_x -= pitch * int((first_x - die.xMin()) // pitch)
        first_y = die.yCenter() + shift * pitch
        first_y -= pitch * int((first_y - die.yMin()) // pitch)
        points[net] = []
        x = first_x
        while x < die.xMax():
            y = first_y
            while y < die.yMax():
                points[net].append((x / dbu, y / dbu, args.bump_size))
                y += pitch
            x += pitch
    results.figure(f"{args.level}: bumps every {args.bump_pitch} um for each rail, "
                   f"{args.bump_size} um pads, {len(points['VDD'])} VDD and {len(points['VSS'])} VSS")
    return {"bumps": points}


feeds = partition_sources() if args.level == PARTITION else bump_sources()
if not all(points[net] for points in feeds.values() for net in NETS):
    results.finish()


# ANALYSIS
# The worst drop is read at the supply pins of the instances.
limit = DROP_LIMIT_PCT[args.level]


def solve(net, sources, tag):
    voltages = f"{out}/{net}.{tag}.voltage.csv"
    if os.path.exists(voltages):
        os.remove(voltages)
    tcl(f"analyze_power_grid -net {net} -vsrc {sources} -voltage_file {voltages}")
    worst = None
    over = set()
    try:
        with open(voltages) as stream:
            for row in csv.DictReader(stream):
                volts = float(row["Voltage"])
                drop = SUPPLY_V - volts if NETS[net] > 0 else volts
                if worst is None or drop > worst[0]:
                    worst = (drop, row["Instance"], float(row["X location"]), float(row["Y location"]))
                if 100 * drop / SUPPLY_V > limit:
                    over.add(row["Instance"])
    except (OSError, ValueError, KeyError) as error:
        stop("check_ir", f"cannot read {voltages}: {error}")
    if worst is None:
        stop("check_ir", f"{voltages} lists no instance")
    return worst, len(over), voltages


def macro_voltages(path):
    names = {plain(inst.getName()) for inst in macros}
    with open(path) as stream:
        return {(row["Instance"], row["Terminal"], row["X location"], row["Y location"]): row["Voltage"]
                for row in csv.DictReader(stream) if plain(row["Instance"]) in names}


def write_sources(path, points, volts):
    if not points:
        stop("check_ir", f"no feed points for {path}")
    with open(path, "w") as stream:
        for x, y, size in points:
            stream.write(f"{x:.4f}, {y:.4f}, {size:.4f}, {volts}\n")
    return path


# MACRO POWER
# analyze_power_grid adds the power set by set_pdnsim_inst_power to what STA
# gives the instance, instead of replacing it. So each macro gets the
# assumed power less its Liberty power. A first pair of runs checks that
# this is still how the tool behaves: a power of zero set on every macro
# must leave every voltage as it was.
first_copy, first_points = next(iter(feeds.items()))
probe_sources = write_sources(f"{out}/VDD.{first_copy}.vsrc", first_points["VDD"], NETS["VDD"])
if macros:
    _, _, plain_run = solve("VDD", probe_sources, "probe_liberty")
    for inst in macros:
        tcl(f"set_pdnsim_inst_power -inst {{{inst.getName()}}} -power 0")
    _, _, zero_run = solve("VDD", probe_sources, "probe_zero")
    if not macro_voltages(plain_run) or macro_voltages(plain_run) != macro_voltages(zero_run):
        stop("check_ir", "set_pdnsim_inst_power no longer adds to the Liberty power, "
                         "so the macro power set here would be wrong")
for inst in macros:
    tcl(f"set_pdnsim_inst_power -inst {{{inst.getName()}}} "
        f"-power {assumed_w[inst.getName()] - macro_sta_w[inst.getName()]:.6e}")

# DROP
summary = {"database": database, "power_mw": 1000 * total_w, "activity": args.activity, "drop": {}}
worst_copy = {}
for net in NETS:
    worst_net = None
    for copy, points in feeds.items():
        sources = write_sources(f"{out}/{net}.{copy}.vsrc", points[net], NETS[net])
        worst, over, _ = solve(net, sources, copy)
        percent = 100 * worst[0] / SUPPLY_V
        results.figure(f"{args.level} {net} fed as {copy}: {len(points[net])} points, worst drop "
                       f"{1000 * worst[0]:.2f} mV ({percent:.2f}%) at {plain(worst[1])} "
                       f"({worst[2]:.1f}, {worst[3]:.1f}), {over} instances over {limit}%")
        summary["drop"][f"{net}:{copy}"] = {"mv": 1000 * worst[0], "pct": percent, "at": plain(worst[1]),
                                            "over_limit": over}
        if worst_net is None or worst[0] > worst_net[0]:
            worst_net = (worst[0], copy)
    worst_copy[net] = worst_net[1]
    percent = 100 * worst_net[0] / SUPPLY_V
    slow_percent = 100 * worst_net[0] / SLOW_SUPPLY_V
    summary["drop"][f"{net}:{worst_net[1]}"]["slow_pct"] = slow_percent
    results.item(f"{args.level}:{net}:drop", percent <= limit,
                 f"{1000 * worst_net[0]:.2f} mV, {percent:.2f}% of {SUPPLY_V} V, fed as {worst_net[1]} "
                 f"(limit {limit}%; {slow_percent:.2f}% of {SLOW_SUPPLY_V} V)")

# BOTH LEVELS
# The drops of the two levels add up: the top's worst drop, which includes
# the partitions' supply pins, and the partition's own worst drop from those
# pins, against the specification's 3% per rail.
if args.level != PARTITION:
    try:
        with open(args.partition_power) as stream:
            partition_drop = json.load(stream)["drop"]
    except (OSError, ValueError, KeyError) as error:
        stop("check_ir", f"cannot read the partition's drop from {args.partition_power}: {error}")
    for net in NETS:
        own = [entry["pct"] for key, entry in partition_drop.items() if key.split(":")[0] == net]
        if not own:
            stop("check_ir", f"{args.partition_power} gives no {net} drop")
        top_pct = summary["drop"][f"{net}:{worst_copy[net]}"]["pct"]
        total = top_pct + max(own)
        slow_total = total * SUPPLY_V / SLOW_SUPPLY_V
        summary["drop"][f"{net}:both_levels"] = {"pct": total, "slow_pct": slow_total}
        results.item(f"block:{net}:drop", total <= BLOCK_LIMIT_PCT,
                     f"{total:.2f}% ({top_pct:.2f}% at the top and {max(own):.2f}% in the partition, "
                     f"limit {BLOCK_LIMIT_PCT}%; {slow_total:.2f}% of {SLOW_SUPPLY_V} V)")

with open(f"{out}/ir.json", "w") as stream:
    json.dump(summary, stream, indent=1)

# SOURCES FOR SIGN-OFF
# The same feed points as [power] sources, one point on each strap under a
# feed, from the copy that drops most.
with open(f"{out}/power_sources.toml", "w") as stream:
    for net in NETS:
        layer = pin_layer[net] if args.level == PARTITION else top_layer(net)
        shapes = [box for wire in block.findNet(net).getSWires() for box in wire.getWires()
                  if not box.isVia() and box.getTechLayer() == layer]
        points = set()
        for x, y, size in feeds[worst_copy[net]][net]:
            low_x, low_y = (x - size / 2) * dbu, (y - size / 2) * dbu
            high_x, high_y = (x + size / 2) * dbu, (y + size / 2) * dbu
            for box in shapes:
                left, right = max(low_x, box.xMin()), min(high_x, box.xMax())
                bottom, top = max(low_y, box.yMin()), min(high_y, box.yMax())
                if left <= right and bottom <= top:
                    points.add((round((left + right) / 2 / dbu, 3), round((bottom + top) / 2 / dbu, 3)))
        entries = ", ".join(f'["{layer.getName()}", {x}, {y}]' for x, y in sorted(points))
        stream.write(f"sources.{net} = [{entries}]\n")
results.finish()
