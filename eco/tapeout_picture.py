import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, summary, picture, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
platform = os.path.expandvars("$FLOW_HOME/platforms/asap7")

added = []
with open(summary) as stream:
    for line in stream:
        words = line.split()
        if words and words[0] == "added":
            added.append((words[1], float(words[3]), float(words[4])))
if not added:
    sys.exit(f"{summary} lists no added cell")

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/fakeregfile_128x64.lef",
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()

# spares as 2 um squares in green, the new hold and split buffers as 4 um squares in red
layout = view.cellview(0).layout()
top = view.cellview(0).cell
marks = {"spare cells": (0x26a269, 1.0), "hold and slew cells": (0xd0202e, 2.0)}
for name_of_layer, (colour, half) in marks.items():
    index = layout.layer(db.LayerInfo(name_of_layer))
    for name, x, y in added:
        if name.startswith("spare_") == (name_of_layer == "spare cells"):
            top.shapes(index).insert(db.DBox(x - half, y - half, x + half, y + half))
view.add_missing_layers()

# the routed M3 and M4 only, because the die outline and the fill cover everything else
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    name = node.source_name
    node.visible = node.source.split(" ")[0] in ("M3", "M4") or name in marks
    if name in marks:
        node.fill_color = marks[name][0]
        node.frame_color = marks[name][0]
        node.dither_pattern = 0
    layer.next()

view.zoom_fit()
view.save_image(picture, width, int(width * 1.2))
