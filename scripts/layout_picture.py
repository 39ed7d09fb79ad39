# Layout picture of a DEF with the kit's LEFs, for the run records
# Usage: klayout -zz -r scripts/layout_picture.py -rd def=FILE -rd png=FILE [-rd width=1600] [-rd hide=LAYERS]
import glob
import os

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name) for name in ("fakeregfile_128x64.lef", "fakeregfile_64x64.lef")]

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()

# Supply straps above M4 hide the placement, so only rails, pins and outlines
# show. A filled, routed layout is drawn with its threshold-voltage layers,
# M1, M2 and the straps above M7 hidden (-rd hide=...), which leaves the
# signal wiring of M3 to M7 over the cell outlines.
hidden = tuple(globals().get("hide", "M5,M6,M7,M8,M9,V4,V5,V6,V7,V8").split(","))
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    if any(properties.source_name == name or properties.source_name.startswith(name + ".") for name in hidden):
        properties.visible = False
        view.set_layer_properties(iterator, properties)
    iterator.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

width = int(globals().get("width", 1600))
view.save_image(png, width, width // 2 + 40)
