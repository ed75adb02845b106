"""Draw a DEF's die, macros, cells and pins to a PNG.

klayout -zz -r flow/layout_image.py -rd def_file=F -rd lef_files="F ..." -rd png_file=F
"""
import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Def, read_lef_sizes  # noqa: E402

design = Def(def_file)
sizes = read_lef_sizes(lef_files.split())
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")
die_layer = layout.layer(1, 0)
cell_layer = layout.layer(2, 0)
macro_layer = layout.layer(3, 0)
pin_layer = layout.layer(4, 0)
edge_layer = layout.layer(5, 0)


def box(x1, y1, x2, y2):
    return pya.DBox(x1, y1, x2, y2)


top.shapes(die_layer).insert(box(*design.die))
for name, (master, x, y, orient) in design.components.items():
    if x is None or master not in sizes:
        continue
    width, height = sizes[master]
    if master.startswith("fakeram"):
        top.shapes(macro_layer).insert(box(x, y, x + width, y + height))
        # the pin edge: west for R0, east for MY
        edge = x if orient == "N" else x + width - 0.8
        top.shapes(edge_layer).insert(box(edge, y, edge + 0.8, y + height))
    else:
        top.shapes(cell_layer).insert(box(x, y, x + width, y + height))
for pin in design.pins.values():
    if pin["at"]:
        x, y = pin["at"]
        top.shapes(pin_layer).insert(box(x - 0.6, y - 0.6, x + 0.6, y + 0.6))

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for layer, colour, pattern in ((die_layer, 0x000000, 1), (cell_layer, 0x9a9a9a, 0), (macro_layer, 0x3060c0, 0),
                               (edge_layer, 0xe0a000, 0), (pin_layer, 0xd02020, 0)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 700, 1000)
