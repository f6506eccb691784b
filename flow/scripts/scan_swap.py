import os
import re
import sys

import odb
import utl
from openroad import Design, Tech

# Plain flop to scan flop. Every ASAP7 scan flop has only QN, like DFFHQN, so
# a flop with Q gets an inverter behind the scan flop to keep its function.
SCAN_TWIN = {
    "DFFHQN": ("SDFH", False),
    "DFFLQN": ("SDFL", False),
    "DFFHQ": ("SDFH", True),
    "DFFLQ": ("SDFL", True),
}
FLOP = re.compile(r"(DFF[HL]QN?)x(\d+)_ASAP7_75t_(\w+)")

tech = Tech()
design = Design(tech)
build = os.environ["BUILD_DIR"]
design.readDb(f"{build}/2_2_floorplan_macros.odb")
block = design.getBlock()
db = block.getDataBase()


def master(name):
    found = db.findMaster(name)
    if found is None:
        utl.report(f"scan_swap: the kit has no {name}")
        sys.exit(1)
    return found


# SCAN ENABLE
scan_enable = block.findBTerm(os.environ.get("SCAN_ENABLE", "scan_en"))
if scan_enable is None or scan_enable.getNet() is None:
    utl.report("scan_swap: no scan enable port")
    sys.exit(1)
enable_net = scan_enable.getNet()

swapped = 0
inverted = 0
kept = {}
for inst in list(block.getInsts()):
    match = FLOP.fullmatch(inst.getMaster().getName())
    if match is None:
        if re.match(r"DFF|DHL|DLL", inst.getMaster().getName()):
            kept[inst.getMaster().getName()] = kept.get(inst.getMaster().getName(), 0) + 1
        continue
    kind, drive, vt = match.group(1), int(match.group(2)), match.group(3)
    twin, needs_inverter = SCAN_TWIN[kind]
    drive = min(max(drive, 1), 4)
    scan_master = master(f"{twin}x{drive}_ASAP7_75t_{vt}")

    # SWAP
    name = inst.getName()
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()
            if iterm.getNet() is not None}
    odb.dbInst_destroy(inst)
    flop = odb.dbInst_create(block, scan_master, name)
    for pin in ("CLK", "D", "VDD", "VSS"):
        if pin in nets:
            flop.findITerm(pin).connect(nets[pin])
    # Until the chains are stitched SI follows D, so the flop keeps its
    # function in both modes and no tie net with thousands of loads exists.
    flop.findITerm("SE").connect(enable_net)
    if "D" in nets:
        flop.findITerm("SI").connect(nets["D"])
    if not needs_inverter:
        if "QN" in nets:
            flop.findITerm("QN").connect(nets["QN"])
    elif "Q" in nets:
        inverted_net = odb.dbNet_create(block, f"{name}_qn")
        flop.findITerm("QN").connect(inverted_net)
        inverter = odb.dbInst_create(block, master(f"INVx2_ASAP7_75t_{vt}"), f"{name}_q_inv")
        inverter.findITerm("A").connect(inverted_net)
        inverter.findITerm("Y").connect(nets["Q"])
        inverted += 1
    swapped += 1

utl.report(f"scan_swap: {swapped} flops swapped to scan flops, {inverted} of them with an inverter")
for name, count in sorted(kept.items()):
    utl.report(f"scan_swap: {count} {name} kept (no scan twin)")
design.writeDb(f"{build}/2_floorplan.odb")
