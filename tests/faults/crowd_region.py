# Deliberate fault for the floorplan check: the cells over the first stage's band moved into the detector's band.
import sys

from openroad import Design, Tech

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
band, stage = (block.findRegion(name).getBoundaries()[0] for name in ("u_detector", "g_stage[1].u_stage"))
moved = 0
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        continue
    x, y = inst.getLocation()
    if not (stage.xMin() <= x < stage.xMax() and stage.yMin() <= y < stage.yMax()):
        continue
    scale_x = (x - stage.xMin()) / (stage.xMax() - stage.xMin())
    scale_y = (y - stage.yMin()) / (stage.yMax() - stage.yMin())
    inst.setLocation(band.xMin() + int(scale_x * (band.xMax() - band.xMin() - inst.getMaster().getWidth())),
                     band.yMin() + int(scale_y * (band.yMax() - band.yMin() - inst.getMaster().getHeight())))
    moved += 1
print(f"moved {moved} cells from the g_stage[1].u_stage band into the u_detector band")
design.writeDb(target)
