# Layout picture of a DEF with the kit's LEFs, for the run records
# Usage: klayout -zz -r scripts/layout_picture.py -rd def=FILE -rd png=FILE [-rd width=1600]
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
view.load_layout(def_path := globals().get("def", None) or os.environ["DEF"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

width = int(globals().get("width", 1600))
view.save_image(png, width, width // 2 + 40)
