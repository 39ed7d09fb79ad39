# Floorplan picture of a routed DEF: die and core, macros, cell density, upper wiring
# Usage: klayout -zz -r scripts/floorplan_picture.py -rd def=FILE -rd png=FILE [-rd width=1200]
import glob
import os
import re

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name) for name in ("fakeregfile_128x64.lef", "fakeregfile_64x64.lef")]
def_file = globals()["def"]

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
index = view.load_layout(def_file, options, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell
view.max_hier()

# Die, core and macros from the DEF
# The core is the extent of the placement rows.
text = open(def_file).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
scale = layout.dbu * units
die = [int(value) for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
core = None
for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
    x, y, count, step = (int(value) for value in match.groups())
    box = pya.Box(x, y, x + count * step, y + int(0.27 * units))
    core = box if core is None else core + box
# Placement as cell density in 2 um bins, in four shades. Fill, taps and
# decaps are left out.
macro_layer = layout.layer(pya.LayerInfo(1000, 0, "macros"))
frame_layer = layout.layer(pya.LayerInfo(1001, 0, "die and core"))
density_layers = [layout.layer(pya.LayerInfo(1002 + level, 0, "density%d" % level)) for level in range(4)]
bin_size = int(2.0 / layout.dbu)
area = {}
for instance in top.each_inst():
    if instance.cell.name.startswith("fakeregfile"):
        top.shapes(macro_layer).insert(instance.bbox())
    elif not re.match(r"(FILLER|TAPCELL|DECAP)", instance.cell.name):
        box = instance.bbox()
        key = (box.center().x // bin_size, box.center().y // bin_size)
        area[key] = area.get(key, 0) + box.area()
for (column, row), cell_area in area.items():
    level = min(3, int(4 * cell_area / float(bin_size * bin_size)))
    top.shapes(density_layers[level]).insert(pya.Box(column * bin_size, row * bin_size,
                                                     (column + 1) * bin_size, (row + 1) * bin_size))
die_box = pya.Box(*[int(value / scale) for value in die])
core_box = pya.Box(*[int(value / scale) for value in (core.left, core.bottom, core.right, core.top)])
for box in (die_box, core_box):
    top.shapes(frame_layer).insert(pya.Path([pya.Point(box.left, box.bottom), pya.Point(box.right, box.bottom),
                                             pya.Point(box.right, box.top), pya.Point(box.left, box.top),
                                             pya.Point(box.left, box.bottom)], int(0.4 / layout.dbu)))

# Drawing
# The macros sit on the placement, and M6 and M7 are drawn faintly in
# outline over both.
styles = [
    ("density0", "#e6edf7", 0),
    ("density1", "#c4d4ea", 0),
    ("density2", "#98b3d8", 0),
    ("density3", "#6a8fc3", 0),
    ("macros", "#505050", 0),
    ("M6", "#ead7c3", 1),
    ("M7", "#dcc3dc", 1),
    ("die and core", "#202020", 0),
]
indices = {}
for layer_index in layout.layer_indexes():
    indices[layout.get_info(layer_index).name] = layer_index
view.clear_layers()
for name, colour, pattern in styles:
    properties = pya.LayerProperties()
    properties.source_layer_index = indices[name]
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = pattern
    properties.width = 1
    properties.transparent = name in ("M6", "M7")
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_box(pya.DBox(die_box.left * layout.dbu - 2, die_box.bottom * layout.dbu - 2,
                       die_box.right * layout.dbu + 2, die_box.top * layout.dbu + 2))
width = int(globals().get("width", 1200))
view.save_image(png, width, int(width * (die_box.height() + 4 / layout.dbu) / (die_box.width() + 4 / layout.dbu)))
