# Picture of a metal-only change: the spares it used and the free spares around them
# (klayout -zz -r scripts/eco_spare_picture.py)
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file = os.environ["PICTURE_DEF"]
used_file = os.environ["PICTURE_USED"]
png_file = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "1000"))
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
for name in sorted(os.listdir(os.path.join(platform, "lef"))):
    if name.startswith("asap7sc7p5t_28_") or name in ("fakeram_256x64.lef", "fakeregfile_64x64.lef"):
        lef_files.append(os.path.join(platform, "lef", name))
lefdef.lef_files = lef_files

# Cell sizes from the LEF
sizes = {}
for path in lef_files[1:]:
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))

# Used spares from the rewiring step's list, every other spare cell from the DEF
marked = {}
with open(used_file) as handle:
    for line in handle:
        words = line.split()
        if words:
            marked[words[0].strip("{}").replace("\\", "")] = "used"
places = {}
units = 1000.0
with open(def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match:
            name = match.group(1).replace("\\", "")
            if name.startswith("spare_g"):
                marked.setdefault(name, "free")
                places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
if not any(kind == "used" for kind in marked.values()):
    sys.exit(f"eco_spare_picture: {used_file} names no spare")
missing = [name for name in marked if name not in places]
if missing:
    sys.exit(f"eco_spare_picture: {len(missing)} marked cells are not in {def_file}, first {missing[0]}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(def_file, options, True)
layout = view.cellview(index).layout()
top = layout.top_cell()

# Markers, enlarged on the whole die so that single cells show
# The used cells' layer comes last, so that it is drawn over the free cells beside them.
colours = {"free": 0x1f77b4, "used": 0xd62728}
layers = {kind: layout.layer(900 + number, 0) for number, kind in enumerate(colours)}
grow = 0.3
for name, (master, x, y) in places.items():
    cell_width, cell_height = sizes[master]
    box = db.DBox(x, y, x + cell_width, y + cell_height)
    top.shapes(layers[marked[name]]).insert(box.enlarged(grow, grow))

view.max_hier()
view.add_missing_layers()
for layer_properties in view.each_layer():
    layer_info = layer_properties.source_layer, layer_properties.source_datatype
    for number, kind in enumerate(colours):
        if layer_info == (900 + number, 0):
            layer_properties.fill_color = colours[kind]
            layer_properties.frame_color = colours[kind]
            layer_properties.dither_pattern = 0

# The box around the used spares, widened to show the free groups beside them
spots = [(x, y) for name, (master, x, y) in places.items() if marked[name] == "used"]
xs = [x for x, _ in spots]
ys = [y for _, y in spots]
shown = db.DBox(min(xs), min(ys), max(xs), max(ys)).enlarged(24.0, 24.0)
view.zoom_box(shown)
height = max(1, int(width * shown.height() / shown.width()))
view.save_image(png_file, width, height)
if not os.path.exists(png_file):
    sys.exit("eco_spare_picture: no picture written")
print(f"eco_spare_picture: {sum(1 for k in marked.values() if k == 'used')} used and "
      f"{sum(1 for k in marked.values() if k == 'free')} free spare cells marked in {png_file}")
