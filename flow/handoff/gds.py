import os
import re
import sys

import klayout.db as db

design = os.environ["DESIGN"]
partition = os.environ["PARTITION"]
top_gds = os.environ["TOP_GDS"]
partition_gds = os.environ["PARTITION_GDS"]
out = os.environ["OUT"]
for path in (top_gds, partition_gds):
    if not os.path.isfile(path):
        sys.exit(f"missing layout {path}")


def signature(layout, cell):
    shapes = {}
    for layer in layout.layer_indexes():
        count = cell.shapes(layer).size()
        if count:
            info = layout.get_info(layer)
            shapes[(info.layer, info.datatype)] = count
    # The top's layout renames cells that clash with the top's own, for example sg13g2_buf_4$1.
    children = sorted(re.sub(r"\$\d+$", "", layout.cell(index).name) for index in cell.called_cells())
    return cell.bbox().to_s(), cell.child_instances(), shapes, children


# READ
layout = db.Layout()
layout.read(top_gds)
top = layout.cell(design)
if top is None:
    sys.exit(f"no cell {design} in {top_gds}")
block = layout.cell(partition)
if block is None or block.cell_index() not in top.called_cells():
    sys.exit(f"{design} in {top_gds} places no {partition}")

reference = db.Layout()
reference.read(partition_gds)
expected = reference.cell(partition)
if expected is None:
    sys.exit(f"no cell {partition} in {partition_gds}")

# MERGE
# A partition held as a reference only is an empty cell, and takes the partition's own layout.
# One that holds shapes must be the layout that the top was built and checked with.
if block.is_empty() or block.child_instances() == 0:
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    layout.read(partition_gds, options)
    block = layout.cell(partition)
    print(f"merged {partition} from {partition_gds}")
elif signature(layout, block) != signature(reference, expected):
    sys.exit(f"{partition} in {top_gds} differs from {partition_gds}: rebuild the top's GDS")
else:
    print(f"{partition} already merged in {top_gds}, same as {partition_gds}")

# CHECK
# The kit's SRAM layout has empty bit-cell placeholders of its own.
empty = sorted(
    layout.cell(index).name
    for index in top.called_cells()
    if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("RM_IHPSG13_2P_BITKIT")
)
if empty:
    sys.exit(f"cells without layout below {design}: {empty[:10]}")

options = db.SaveLayoutOptions()
options.format = "GDS2"
top.write(out, options)
print(f"wrote {out}: {len(top.called_cells())} cells below {design}, "
      f"{block.child_instances()} instances in {partition}")
