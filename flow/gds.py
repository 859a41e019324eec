import os
import sys

import pya

design = os.environ["DESIGN"]
build = os.environ["BUILD_DIR"]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
tech_dir = os.path.join(kit, "libs.tech", "klayout", "tech")

# VIEWS
lefs = [
    os.path.join(kit, "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "libs.ref", "sg13g2_sram", "lef", "RM_IHPSG13_2P_512x32_c2_bm_bist.lef"),
]
layouts = [
    os.path.join(kit, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit, "libs.ref", "sg13g2_sram", "gds", "RM_IHPSG13_2P_512x32_c2_bm_bist.gds"),
]
for block in os.environ.get("HARD_BLOCKS", "").split():
    lefs.append(os.path.join(build, "..", block, block + ".lef"))
    layouts.append(os.path.join(build, "..", block, "final.gds"))
for path in lefs + layouts:
    if not os.path.isfile(path):
        sys.exit(f"missing view {path}")

# READ THE ROUTED DEF
# Cells come from their own GDS, so the LEF only places them and gives the routing layers.
technology = pya.Technology()
technology.load(os.path.join(tech_dir, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(tech_dir, "sg13g2.map")
config.lef_files = [os.path.abspath(path) for path in lefs]
config.macro_layout_files = [os.path.abspath(path) for path in layouts]
config.macro_resolution_mode = 2
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.join(build, "final.def"), options)
top = layout.cell(design)
if top is None:
    sys.exit(f"no cell {design} in the DEF")

# Every cell below the top must have come from a GDS with real shapes.
empty = sorted(
    layout.cell(index).name
    for index in top.called_cells()
    if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("RM_IHPSG13_2P_BITKIT")
)
if empty:
    sys.exit(f"cells without layout: {empty[:10]}")

options = pya.SaveLayoutOptions()
options.format = "GDS2"
top.write(os.path.join(build, "final.gds"), options)
print(f"wrote {build}/final.gds: {len(list(top.called_cells()))} cells below {design}")
