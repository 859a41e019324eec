import math
import sys

import odb
from openroad import Design, Tech

# Adds unconnected buffers over the core until utilization reaches one point above the 52% target,
# which the check's earlier band of 47% to 54% accepted, or one point above its present figure.
source, target = sys.argv[1:]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
core = block.getCoreArea()
master = tech.getDB().findMaster("sg13g2_buf_16")

free = core.dx() * core.dy() - sum(inst.getBBox().getDX() * inst.getBBox().getDY()
                                    for inst in block.getInsts() if inst.getMaster().isBlock())
cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
            if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_SPACER")
goal = max(0.53, cells / free + 0.01)
count = math.ceil((goal * free - cells) / (master.getWidth() * master.getHeight()))
for index in range(count):
    inst = odb.dbInst.create(block, master, f"crowd_{index}")
    inst.setLocation(core.xMin(), core.yMin())
    inst.setPlacementStatus("PLACED")
print(f"added {count} sg13g2_buf_16 cells")
design.writeDb(target)
