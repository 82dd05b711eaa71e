import os
import re

import klayout.db as db
import klayout.lay as lay

# Run by klayout -zz with -rd gds_file=, -rd def_file=, -rd picture=.
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
shown = {
    (10, 0): ("Metal2", 0x3060C0),
    (30, 0): ("Metal3", 0x30A060),
    (50, 0): ("Metal4", 0xA08030),
    (67, 0): ("Metal5", 0x8050A0),
}
marker = (1000, 0)

# CELL SIZES
sizes = {}
with open(os.path.join(platform, "lef", "sg13g2_stdcell.lef")) as lef:
    name = None
    for line in lef:
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            sizes[name] = (float(words[1]), float(words[3]))

# SPARE CLUSTERS
# Each cluster's box is drawn over the wires, from the places of its cells in the routed DEF.
boxes = {}
units = 1000.0
with open(def_file) as source:
    for line in source:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = re.match(r"\s*- spare_([^_]+)_\S+ (\S+) .*\( (-?\d+) (-?\d+) \)", line)
        if match:
            cluster, master, x, y = match.groups()
            width, height = sizes[master]
            x0, y0 = int(x) / units, int(y) / units
            box = db.DBox(x0, y0, x0 + width, y0 + height)
            boxes[cluster] = boxes[cluster] + box if cluster in boxes else box

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
marker_layer = layout.layer(*marker)
for box in boxes.values():
    top.shapes(marker_layer).insert(box.enlarged(10.0, 10.0))

# VIEW
# Wires of the top cell on Metal2 to Metal5, the SRAMs as outlines, and the spare clusters filled in white.
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for (layer, datatype), (label, color) in shown.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/{datatype}@1"
    node.name = label
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
node = lay.LayerPropertiesNode()
node.source = f"{marker[0]}/{marker[1]}@1"
node.fill_color = 0xFFFFFF
node.frame_color = 0xFFFFFF
node.dither_pattern = 0
view.insert_layer(view.end_layers(), node)
view.max_hier_levels = 1
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
box = top.dbbox()
width = 800
view.save_image(picture, width, int(width * box.height() / box.width()))
print(f"picture: {len(boxes)} spare clusters marked")
