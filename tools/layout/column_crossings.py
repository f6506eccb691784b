"""Counts the signal nets that cross each memory column of a placed partition.

A column is a set of memories whose keep-outs touch. A net crosses it when its
pins lie on both sides of the column's x range, so that on M2 and M4 it must
pass above or below the column. Run as openroad -python column_crossings.py
DATABASE [HALO].
"""
import collections
import re
import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
halo = float(sys.argv[2]) if len(sys.argv) > 2 else 1.08


def um(value):
    return value / dbu


def unit(name):
    match = re.match(r"(g_bank\[\d\]\.u_\w+|u_\w+)", name.replace("\\", ""))
    return re.sub(r"\[\d\]", "[b]", match.group(1)) if match else "unnamed"


# COLUMNS
columns = []
for inst in block.getInsts():
    if inst.isBlock():
        box = inst.getBBox()
        columns.append([um(box.xMin()) - halo, um(box.yMin()) - halo, um(box.xMax()) + halo,
                        um(box.yMax()) + halo, [inst.getName()]])
if not columns:
    sys.exit("column_crossings: no memories in the database")
merged = True
while merged:
    merged = False
    for first in range(len(columns)):
        for second in range(first + 1, len(columns)):
            a, b = columns[first], columns[second]
            if a[0] <= b[2] and b[0] <= a[2] and a[1] < b[3] and b[1] < a[3]:
                columns[first] = [min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3]), a[4] + b[4]]
                del columns[second]
                merged = True
                break
        if merged:
            break

# NETS
crossings = [collections.Counter() for _ in columns]
unplaced = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    points, units = [], set()
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not inst.isPlaced():
            unplaced += 1
            continue
        box = inst.getBBox()
        points.append(um(box.xMin() + box.xMax()) / 2)
        units.add(unit(inst.getName()))
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            box = pin.getBBox()
            points.append(um(box.xMin() + box.xMax()) / 2)
            units.add("pin")
    if len(points) < 2:
        continue
    kind = "clock" if net.getSigType() == "CLOCK" else "signal"
    named = sorted(units - {"unnamed"}) or ["unnamed"]
    for index, column in enumerate(columns):
        if min(points) < column[0] and max(points) > column[2]:
            crossings[index][(kind, " + ".join(named))] += 1
if unplaced:
    sys.exit(f"column_crossings: {unplaced} pins on unplaced instances")

# REPORT
for index, column in sorted(enumerate(columns), key=lambda item: (-item[1][1], item[1][0])):
    total = sum(crossings[index].values())
    memories = ", ".join(name.replace("\\", "").rsplit(".u_ram", 1)[0] for name in column[4])
    print(f"column x {column[0]:.1f} to {column[2]:.1f}, y {column[1]:.1f} to {column[3]:.1f} um "
          f"({memories}): {total} nets")
    for (kind, units), count in crossings[index].most_common(6):
        print(f"  {count:5d} {kind:6s} {units}")
