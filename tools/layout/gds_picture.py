"""Small picture of a routed GDS: cells and signal wiring, no top supply straps."""
import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=1000)
arguments = parser.parse_args()

# LAYERS
# Fins and gates show the cells, M2 to M7 the wiring. M1 and the M8 and M9
# straps cover the rows and the whole die, so they are left out.
shown = {
    (2, 0): ("#505050", 0),
    (7, 0): ("#8a8a8a", 0),
    (20, 0): ("#2f6fd0", 1),
    (30, 0): ("#2fa04a", 1),
    (40, 0): ("#d08a20", 1),
    (50, 0): ("#b03030", 1),
    (60, 0): ("#8040b0", 1),
    (70, 0): ("#20a0a0", 1),
}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(arguments.gds, False)
layout = view.cellview(index).layout()
found = set()
for layer in layout.layer_indexes():
    info = layout.get_info(layer)
    key = (info.layer, info.datatype)
    if key not in shown:
        continue
    found.add(key)
    colour, width = shown[key]
    properties = lay.LayerProperties()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
missing = sorted(set(shown) - found)
if missing:
    raise SystemExit(f"gds_picture: layers {missing} not in {arguments.gds}")

view.max_hier()
view.zoom_fit()
box = layout.top_cell().dbbox()
height = round(arguments.width * box.height() / box.width())
view.save_image(arguments.png, arguments.width, height)
print(f"gds_picture: {arguments.png}, {arguments.width} x {height} px, {box.width():.1f} x {box.height():.1f} um")
