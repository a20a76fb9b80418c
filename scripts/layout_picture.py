# Layout picture of a DEF for the README and run records (klayout -zz -r scripts/layout_picture.py)
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file = os.environ["PICTURE_DEF"]
png_file = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "1000"))
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Technology and cell abstracts
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
for name in sorted(os.listdir(os.path.join(platform, "lef"))):
    if name.startswith("asap7sc7p5t_28_") or name in ("fakeram_256x64.lef", "fakeregfile_64x64.lef"):
        lef_files.append(os.path.join(platform, "lef", name))
lefdef.lef_files = lef_files

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()
view.zoom_fit()

layout = view.cellview(index).layout()
box = layout.top_cell().dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(png_file, width, height)
if not os.path.exists(png_file):
    sys.exit("no picture written")
