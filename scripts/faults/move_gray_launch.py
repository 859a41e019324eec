import sys

import odb
from openroad import Design, Tech

# Moves one Gray read-pointer launch flop to the far corner of the core, about 2 mm of wire
# from its synchronizer.
source, target = sys.argv[1:]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
flop = block.findInst(r"u_buffer.read_gray\[2\]_reg")
if flop is None:
    sys.exit("no instance u_buffer.read_gray[2]_reg")

x, y = flop.getLocation()
far_x = core.xMax() - flop.getMaster().getWidth() if x < (core.xMin() + core.xMax()) // 2 else core.xMin()
far_y = core.yMin() if y > (core.yMin() + core.yMax()) // 2 else core.yMax() - flop.getMaster().getHeight()
flop.setPlacementStatus("PLACED")
flop.setLocation(far_x, far_y)
print(f"moved {flop.getName()} by {(abs(far_x - x) + abs(far_y - y)) / dbu:.0f} um")
design.writeDb(target)
