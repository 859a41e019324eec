import sys

import klayout.db as db

# One transistor gate whose poly joins a 1,000 um2 Metal1 plate, with no diffusion on its net: a
# ratio of about 7,700 on Metal1.
layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("plate")
shapes = {
    (1, 0): [db.DBox(0.0, 0.0, 2.0, 1.0)],
    (5, 0): [db.DBox(0.935, -0.3, 1.065, 1.3), db.DBox(0.7, 1.3, 1.3, 1.8)],
    (6, 0): [db.DBox(0.92, 1.47, 1.08, 1.63)],
    (8, 0): [db.DBox(0.0, 1.35, 100.0, 11.35)],
}
for (number, datatype), boxes in shapes.items():
    layer = layout.layer(number, datatype)
    for box in boxes:
        cell.shapes(layer).insert(box)
layout.write(sys.argv[1])
