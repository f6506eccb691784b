import os
import sys

import klayout.db as db
import klayout.lay as lay

# LAYOUT
# The placed DEF with its LEFs, redrawn as outlines: standard cells, memories
# and partitions, the pin edges of each macro and the signal pins.
definition, image = sys.argv[1], sys.argv[2]
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.abspath(path) for path in os.environ["IMAGE_LEFS"].split()]
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
source = db.Layout()
source.read(definition, options)
top = source.top_cell()
macros = set(os.environ["IMAGE_MACROS"].split())

picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("placed")
die_layer = picture.layer(1, 0, "die")
cell_layer = picture.layer(2, 0, "cells")
macro_layer = picture.layer(3, 0, "macros")
edge_layer = picture.layer(4, 0, "macro pins")
pin_layer = picture.layer(6, 0, "pins")
outline = source.find_layer(db.LayerInfo("OUTLINE"))
pin_layers = [index for index in source.layer_indexes() if source.get_info(index).name.endswith(".PIN")]

die = db.Region(top.bbox())
canvas.shapes(die_layer).insert(die - die.sized(-200))
for instance in top.each_inst():
    name = instance.cell.name
    box = instance.bbox()
    if name.startswith("TAPCELL") or name.startswith("VIA"):
        continue
    if name in macros:
        canvas.shapes(macro_layer).insert(box)
        # Supply straps end in short pin stubs on the north and south edges,
        # which are left out.
        pins = db.Region()
        frame = instance.cell.bbox()
        for index in pin_layers:
            for shape in instance.cell.shapes(index).each():
                box = shape.bbox()
                if max(box.width(), box.height()) < 2 / source.dbu \
                        and box.bottom > frame.bottom and box.top < frame.top:
                    pins.insert(box.transformed(instance.cplx_trans))
        canvas.shapes(edge_layer).insert(pins.sized(300))
    else:
        canvas.shapes(cell_layer).insert(box)
cells = db.Region(canvas.shapes(cell_layer)).merged()
canvas.shapes(cell_layer).clear()
canvas.shapes(cell_layer).insert(cells)
for index in pin_layers:
    signal_pins = [shape.bbox() for shape in top.shapes(index).each()
                   if min(shape.bbox().width(), shape.bbox().height()) < 0.05 / source.dbu
                   and 0.2 / source.dbu < max(shape.bbox().width(), shape.bbox().height()) < 1 / source.dbu]
    canvas.shapes(pin_layer).insert(db.Region(signal_pins).sized(300))

# VIEW
view = lay.LayoutView()
view.show_layout(picture, False)
styles = {
    die_layer: (0xff000000, 0xff000000, 0),
    cell_layer: (0xff9cc3ea, 0xff9cc3ea, 0),
    macro_layer: (0xff404040, 0xffb0b0b0, 0),
    edge_layer: (0xffd0021b, 0xffd0021b, 0),
    pin_layer: (0xff7b1fa2, 0xff7b1fa2, 0),
}
for index, (frame, fill, dither) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{picture.get_info(index).layer}/0"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
box = canvas.bbox()
width = 800
view.save_image(image, width, int(width * box.height() / box.width()) + 1)
