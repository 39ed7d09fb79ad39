# Picture of the clock trees over the floorplan, from scripts/tree_edges.tcl
# Usage: klayout -zz -r scripts/tree_picture.py -rd edges=FILE -rd png=FILE [-rd width=1400]
import os

import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("tree")
names = ["die", "macros", "registers", "pclk", "leaf", "lower", "upper", "trunk"]
layers = {name: layout.layer(pya.LayerInfo(index + 1, 0, name)) for index, name in enumerate(names)}

# Edges are drawn as an L, across first, then up or down, as a router would
# lay a two-pin net. The clk tree's depth sets the colour: its last level
# to the registers, the levels above the leaves, the upper passes, and the
# port buffer and trunk.
def micron(value):
    return int(round(float(value) / layout.dbu))

edges = [line.split() for line in open(globals()["edges"]) if line.strip()]
depth_of_registers = max(int(fields[1]) for fields in edges if fields[0] == "clk" and fields[2] == "register")
for fields in edges:
    if fields[0] in ("die", "core"):
        x0, y0, x1, y1 = (micron(value) for value in fields[1:5])
        points = [pya.Point(x0, y0), pya.Point(x1, y0), pya.Point(x1, y1), pya.Point(x0, y1), pya.Point(x0, y0)]
        top.shapes(layers["die"]).insert(pya.Path(points, micron(0.3)))
        continue
    if fields[0] == "macro":
        top.shapes(layers["macros"]).insert(pya.Box(*(micron(value) for value in fields[1:5])))
        continue
    clock, depth, kind = fields[0], int(fields[1]), fields[2]
    x1, y1, x2, y2 = (micron(value) for value in fields[3:7])
    if clock == "pclk":
        layer, path_width = "pclk", 0.25
    elif kind == "register":
        layer, path_width = "registers", 0.08
    elif depth >= depth_of_registers - 1:
        layer, path_width = "leaf", 0.15
    elif depth >= depth_of_registers - 3:
        layer, path_width = "lower", 0.3
    elif depth > 4:
        layer, path_width = "upper", 0.5
    else:
        layer, path_width = "trunk", 0.7
    points = [pya.Point(x1, y1), pya.Point(x2, y1), pya.Point(x2, y2)]
    top.shapes(layers[layer]).insert(pya.Path(points, micron(path_width)))

# The view draws a layout it has loaded, so the drawing goes through a
# file beside the picture.
drawing = globals()["png"] + ".oas"
layout.write(drawing)
view = pya.LayoutView()
cellview = view.load_layout(drawing, True)
view.max_hier()
loaded = view.cellview(cellview).layout()
indices = {loaded.get_info(index).name: index for index in loaded.layer_indexes()}
styles = [
    ("macros", "#c8c8c8"),
    ("registers", "#b8d8b8"),
    ("leaf", "#5a9a5a"),
    ("lower", "#3a6fb0"),
    ("upper", "#d07020"),
    ("trunk", "#a01818"),
    ("pclk", "#8040a0"),
    ("die", "#202020"),
]
view.clear_layers()
for name, colour in styles:
    properties = pya.LayerProperties()
    properties.source_layer_index = indices[name]
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
box = top.dbbox()
view.zoom_box(pya.DBox(box.left - 2, box.bottom - 2, box.right + 2, box.top + 2))
picture_width = int(globals().get("width", 1400))
view.save_image(globals()["png"], picture_width, int(picture_width * (box.height() + 4) / (box.width() + 4)))
os.remove(drawing)
