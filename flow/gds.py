import os
import sys

import klayout.db as db

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
macros = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]

# CELL LAYOUTS
cell_layouts = []
for path in [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + [
    os.path.join(kit, "sg13g2_sram", "gds", macro + ".gds") for macro in macros
]:
    layout = db.Layout()
    layout.read(path)
    cell_layouts.append(layout)

# DEF READER
# Every path is absolute, because the reader otherwise looks for LEF files beside the DEF and drops the
# vias of a DEF that lies elsewhere with only a warning.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + [
    os.path.join(platform, "lef", macro + ".lef")
    if os.path.exists(os.path.join(platform, "lef", macro + ".lef"))
    else os.path.join(kit, "sg13g2_sram", "lef", macro + ".lef")
    for macro in macros
]
config.read_lef_with_def = False
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 2            # cells from their GDS alone, never from LEF shapes
config.create_other_layers = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_routing = True
config.produce_special_routing = True
config.produce_via_geometry = True
config.produce_pins = True
config.produce_labels = True
config.produce_fills = True
config.dbu = 0.001

# MERGE
design = db.Layout()
design.read(def_file, options)
top = design.top_cells()
if len(top) != 1 or top[0].name != design_name:
    print("expected the one top cell %s, found %s" % (design_name, [cell.name for cell in top]))
    sys.exit(1)
empty = [design.cell(index).name for index in top[0].each_child_cell() if design.cell(index).is_empty()]
if empty:
    print("cells without layout: %s" % ", ".join(sorted(empty)[:10]))
    sys.exit(1)
design.write(gds_file)
print("wrote %s, %d cells" % (gds_file, design.cells()))
