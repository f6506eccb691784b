import fnmatch
import json
import os
import sys

import odb
import utl
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
build = os.environ["BUILD_DIR"]
design.readDb(f"{build}/5_0_tree.odb")
block = design.getBlock()
db = block.getDataBase()
max_length = int(os.environ.get("SCAN_MAX_LENGTH", "1500"))
end_avoid = os.environ.get("SCAN_END_AVOID", "*stage1*").split()
band_height = int(float(os.environ.get("SCAN_BAND_HEIGHT", "10.8")) * block.getDbUnitsPerMicron())


def fail(message):
    utl.report(f"scan_stitch: {message}")
    sys.exit(1)


def master(name):
    found = db.findMaster(name)
    if found is None:
        fail(f"the kit has no {name}")
    return found


def output_iterm(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# CLOCK DOMAINS
# Each scan flop's clock is traced back through buffers, inverters and clock
# gates to the port that feeds it.
CLOCK_INPUTS = ("CLK", "A")


def clock_root(net):
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = output_iterm(net)
        if driver is None:
            return None
        inst = driver.getInst()
        net = None
        for pin in CLOCK_INPUTS:
            iterm = inst.findITerm(pin)
            if iterm is not None and iterm.getNet() is not None:
                net = iterm.getNet()
                break
    return None


# CHAIN PLAN
# SCAN_CHAINS lists each clock port with the scan ports of its chains, such
# as "clk:20-21 pclk:22".
plan = []
for entry in os.environ["SCAN_CHAINS"].split():
    clock, _, span = entry.partition(":")
    first, _, last = span.partition("-")
    plan.append((clock, list(range(int(first), int(last or first) + 1))))

flops = {clock: [] for clock, _ in plan}
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("SDF"):
        continue
    clock = clock_root(inst.findITerm("CLK").getNet())
    if clock not in flops:
        fail(f"{inst.getName()} is clocked from {clock}, which has no chain")
    flops[clock].append(inst)

# SCAN ENABLE
# The AND gates at the scan outputs take the enable behind its port buffer.
enable_port = block.findBTerm(os.environ.get("SCAN_ENABLE", "scan_en"))
enable_net = enable_port.getNet()
loads = [iterm for iterm in enable_net.getITerms() if iterm.isInputSignal()]
if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("BUF"):
    enable_net = loads[0].getInst().findITerm("Y").getNet()


def location(inst):
    x, y = inst.getLocation()
    return x, y


def serpentine_point(x, y):
    band = y // band_height
    return band, x if band % 2 == 0 else -x


def serpentine(inst):
    return serpentine_point(*location(inst))


# LEAF ORDER
# The chains are stitched after the clock tree. Flops on one leaf net follow
# each other, so that a shift path sees skew only where a chain passes from
# one leaf to the next, and the leaves follow a serpentine through the die.
def leaf_order(members):
    leaves = {}
    for inst in members:
        leaves.setdefault(inst.findITerm("CLK").getNet().getId(), []).append(inst)
    groups = []
    for group in leaves.values():
        x = sum(location(inst)[0] for inst in group) // len(group)
        y = sum(location(inst)[1] for inst in group) // len(group)
        groups.append((serpentine_point(x, y), sorted(group, key=serpentine)))
    groups.sort(key=lambda entry: entry[0])
    return [inst for _, group in groups for inst in group]


def remove_dead_driver(net):
    # A tie cell or buffer left with no load goes, and so does its input net.
    while net is not None:
        if any(iterm.isInputSignal() for iterm in net.getITerms()) or net.getBTerms():
            return
        driver = output_iterm(net)
        odb.dbNet_destroy(net)
        if driver is None:
            return
        inst = driver.getInst()
        inputs = [iterm.getNet() for iterm in inst.getITerms()
                  if iterm.isInputSignal() and iterm.getNet() is not None]
        odb.dbInst_destroy(inst)
        net = inputs[0] if len(inputs) == 1 else None


and_master = master(os.environ.get("SCAN_OUT_GATE", "AND2x2_ASAP7_75t_L"))
buffer_master = master(os.environ.get("SCAN_OUT_BUFFER", "BUFx2_ASAP7_75t_L"))
report = {"chains": []}


def place_at_pin(inst, port):
    # The cell goes to the core point nearest the port's pin; the
    # legalisation after the stitching gives it a site.
    pins = port.getBBox()
    core = block.getCoreArea()
    x = min(max(pins.xCenter(), core.xMin()), core.xMax() - inst.getMaster().getWidth())
    y = min(max(pins.yCenter(), core.yMin()), core.yMax() - inst.getMaster().getHeight())
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")


for clock, ports in plan:
    members = leaf_order(flops[clock])
    count = len(ports)
    if not members:
        fail(f"no scan flops on {clock}")
    size = -(-len(members) // count)
    if size > max_length:
        fail(f"{clock} needs chains of {size} flops, over {max_length}")

    for index, port in enumerate(ports):
        chain = members[index * size:(index + 1) * size]

        # A chain must not end on a synchronizer's first stage.
        while any(fnmatch.fnmatch(chain[-1].getName(), pattern) for pattern in end_avoid):
            chain.insert(0, chain.pop())

        # SCAN INPUT
        scan_in = block.findBTerm(f"scan_in[{port}]")
        if scan_in is None:
            fail(f"no port scan_in[{port}]")
        port_net = scan_in.getNet()
        if port_net is None:
            port_net = odb.dbNet_create(block, f"scan_in_{port}")
            scan_in.connect(port_net)
        # A port buffer at the pin, as at every other port, drives the chain.
        in_buffer = odb.dbInst_create(block, buffer_master, f"scan_in_{port}_buffer")
        previous = odb.dbNet_create(block, f"scan_in_{port}_buffered")
        in_buffer.findITerm("A").connect(port_net)
        in_buffer.findITerm("Y").connect(previous)
        place_at_pin(in_buffer, scan_in)

        # STITCH
        for flop in chain:
            si = flop.findITerm("SI")
            si.disconnect()
            si.connect(previous)
            qn = flop.findITerm("QN")
            previous = qn.getNet()
            if previous is None:
                previous = odb.dbNet_create(block, f"{flop.getName()}_scan_qn")
                qn.connect(previous)

        # SCAN OUTPUT
        # The last flop reaches the port through an AND gate with the scan
        # enable, so that the output stays low in functional use.
        scan_out = block.findBTerm(f"scan_out[{port}]")
        if scan_out is None:
            fail(f"no port scan_out[{port}]")
        old_net = scan_out.getNet()
        if old_net is not None:
            scan_out.disconnect()
            remove_dead_driver(old_net)
        # A port buffer follows the gate, as at every other port.
        gated_net = odb.dbNet_create(block, f"scan_out_{port}_gated")
        out_net = odb.dbNet_create(block, f"scan_out_{port}")
        scan_out.connect(out_net)
        gate = odb.dbInst_create(block, and_master, f"scan_out_{port}_gate")
        gate.findITerm("A").connect(previous)
        gate.findITerm("B").connect(enable_net)
        gate.findITerm("Y").connect(gated_net)
        buffer = odb.dbInst_create(block, buffer_master, f"scan_out_{port}_buffer")
        buffer.findITerm("A").connect(gated_net)
        buffer.findITerm("Y").connect(out_net)
        for inst in (gate, buffer):
            place_at_pin(inst, scan_out)

        report["chains"].append({"port": port, "clock": clock, "length": len(chain),
                                 "first": chain[0].getName(), "last": chain[-1].getName(),
                                 "flops": [flop.getName() for flop in chain]})
        utl.report(f"scan_stitch: chain {port} on {clock}: {len(chain)} flops")

# CHECK
# Every scan flop is on exactly one chain, and no SI pin still follows D.
stitched = sum(chain["length"] for chain in report["chains"])
total = sum(len(members) for members in flops.values())
if stitched != total:
    fail(f"{stitched} flops stitched of {total}")
for members in flops.values():
    for flop in members:
        if flop.findITerm("SI").getNet().getId() == flop.findITerm("D").getNet().getId():
            fail(f"{flop.getName()} still has SI on D")

design.evalTclString("global_connect")
with open(f"{build}/scan_chains.json", "w") as stream:
    json.dump(report, stream, indent=1)
design.writeDb(f"{build}/5_0_scan.odb")
