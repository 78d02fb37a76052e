import os
import sys

import pya

boxes_file, png_file = sys.argv[1], sys.argv[2]
width = int(os.environ.get("WIDTH", "880"))

# one layer for each unit, in a fixed palette
palette = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#17becf",
           "#bcbd22", "#7f7f7f", "#393b79", "#ad494a"]
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
die = None
for line in open(boxes_file):
    fields = line.split()
    if not fields:
        continue
    group = fields[0]
    x0, y0, x1, y1 = (float(value) for value in fields[1:5])
    if group == "die":
        die = (x0, y0, x1, y1)
        continue
    if group not in layers:
        layers[group] = layout.layer(len(layers) + 1, 0, group)
    top.shapes(layers[group]).insert(pya.DBox(x0, y0, x1, y1))
if die is None:
    sys.exit("layout_picture: no die line in " + boxes_file)
outline = layout.layer(100, 0, "die")
top.shapes(outline).insert(pya.DPath([pya.DPoint(die[0], die[1]), pya.DPoint(die[2], die[1]),
                                      pya.DPoint(die[2], die[3]), pya.DPoint(die[0], die[3]),
                                      pya.DPoint(die[0], die[1])], 0.4))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "picture"
for number, group in enumerate(sorted(layers, key=lambda name: layers[name])):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (number + 1, index + 1)
    # gates lose their unit's name in flat synthesis, so only registers carry a unit colour
    if group == "macro":
        color = 0x303030
    elif group == "other":
        color = 0xd0d0d0
    else:
        color = int(palette[number % len(palette)][1:], 16)
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    properties.name = group
    view.insert_layer(view.end_layers(), properties)
properties = pya.LayerPropertiesNode()
properties.source = "100/0@%d" % (index + 1)
properties.fill_color = 0x000000
properties.frame_color = 0x000000
properties.dither_pattern = 0
view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
height = int(width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
view.save_image(png_file, width, height)
print("layout_picture: " + ", ".join("%s %s" % (group, palette[i % len(palette)])
                                     for i, group in enumerate(sorted(layers, key=lambda name: layers[name]))
                                     if group not in ("macro", "other")))
