"""Draws a placed partition with its global-route overflow as a PNG.

Memories grey, cells coloured by unit (each bank's ingress queue and pipeline
in its own hue, the spine units dark), and every gcell edge that the global
router left over capacity in red, darker for more overflow. Run as openroad
-python congestion_map.py DATABASE CONGESTION_REPORT PICTURE.
"""
import re
import struct
import sys
import zlib

from openroad import Design, Tech

SCALE = 6    # pixels per um

database, report, picture = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() / dbu * SCALE) + 1
height = int(die.dy() / dbu * SCALE) + 1
pixels = [[(255, 255, 255)] * width for _ in range(height)]


def fill(x0, y0, x1, y1, colour):
    """Fills a box given in um, y upwards."""
    left = max(0, int(x0 * SCALE))
    right = min(width - 1, max(left, int(x1 * SCALE)))
    top = max(0, height - 1 - int(y1 * SCALE))
    bottom = min(height - 1, max(top, height - 1 - int(y0 * SCALE)))
    for row in range(top, bottom + 1):
        pixels[row][left:right + 1] = [colour] * (right - left + 1)


HUES = {0: (70, 110, 220), 1: (40, 170, 80), 2: (220, 140, 30), 3: (170, 60, 190)}


def colour_of(name):
    match = re.match(r"g_bank\[(\d)\]\.u_(ingress|bank)", name.replace("\\", ""))
    if match:
        red, green, blue = HUES[int(match.group(1))]
        if match.group(2) == "bank":
            return (red // 2, green // 2, blue // 2)
        return (red, green, blue)
    if re.match(r"u_(pageq|walker|log|ctrl)", name):
        return (60, 60, 60)
    return (200, 200, 200)


# CELLS AND MEMORIES
for inst in block.getInsts():
    box = inst.getBBox()
    x0, y0, x1, y1 = (value / dbu for value in (box.xMin() - die.xMin(), box.yMin() - die.yMin(),
                                                 box.xMax() - die.xMin(), box.yMax() - die.yMin()))
    if inst.isBlock():
        fill(x0, y0, x1, y1, (150, 150, 150))
    elif inst.getMaster().getType() not in ("CORE_WELLTAP", "ENDCAP"):
        fill(x0, y0, x1, y1, colour_of(inst.getName()))

# OVERFLOW
pattern = re.compile(r"overflow:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
markers = pattern.findall(open(report).read())
for overflow, x0, y0, x1, y1 in markers:
    shade = max(0, 230 - 40 * int(overflow))
    fill(float(x0), float(y0), float(x1), float(y1), (255, shade // 2, shade // 2))

# PNG
raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(picture, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    stream.write(chunk(b"IEND", b""))
print(f"congestion_map: {len(markers)} overflowing gcell edges drawn in {picture}")
