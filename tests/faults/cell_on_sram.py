# Deliberate fault for the floorplan check: one buffer moved onto the middle of an SRAM.
import sys

from openroad import Design, Tech

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
sram = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("RM_IHPSG13"))
buffer = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_buf"))
box = sram.getBBox()
buffer.setLocation((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
print(f"moved {buffer.getName()} onto {sram.getName()}")
design.writeDb(target)
