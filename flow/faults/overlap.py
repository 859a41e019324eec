import os

from openroad import Design, Tech

import macros

tech = Tech()
design = Design(tech)
design.readDb(f"{os.environ['BUILD_DIR']}/2_floorplan.odb")
block = design.getBlock()

srams = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())
x, y = srams[0].getLocation()
srams[1].setPlacementStatus("PLACED")
srams[1].setLocation(x + design.micronToDBU(100), y + design.micronToDBU(50))
srams[1].setPlacementStatus("FIRM")
macros.check(design, 0.48, 3.78)
