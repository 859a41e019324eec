import math
import sys

import odb
from openroad import Design, Tech

# Adds unconnected buffers over the core until the standard-cell area grows by 10 points of
# the core less SRAMs. The accepted band is 7 points wide, so utilization lands above it from
# anywhere inside it.
source, target = sys.argv[1:]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
core = block.getCoreArea()
master = tech.getDB().findMaster("sg13g2_buf_16")

free = core.dx() * core.dy() - sum(inst.getBBox().getDX() * inst.getBBox().getDY()
                                    for inst in block.getInsts() if inst.getMaster().isBlock())
count = math.ceil(0.10 * free / (master.getWidth() * master.getHeight()))
for index in range(count):
    inst = odb.dbInst.create(block, master, f"crowd_{index}")
    inst.setLocation(core.xMin(), core.yMin())
    inst.setPlacementStatus("PLACED")
print(f"added {count} sg13g2_buf_16 cells")
design.writeDb(target)
