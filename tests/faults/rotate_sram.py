# Deliberate fault for the floorplan check: one SRAM turned to R180, so its pins face north.
import sys

from openroad import Design, Tech

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
sram = next(inst for inst in design.getBlock().getInsts() if inst.getMaster().getName().startswith("RM_IHPSG13"))
location = sram.getLocation()
sram.setPlacementStatus("PLACED")
sram.setOrient("R180")
sram.setLocation(*location)
sram.setPlacementStatus("FIRM")
print(f"rotated {sram.getName()} to {sram.getOrient()}")
design.writeDb(target)
