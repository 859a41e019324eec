# Deliberate fault for the floorplan check: one flip-flop placed on top of another.
import sys

from openroad import Design, Tech

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
flops = [inst for inst in design.getBlock().getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")]
first, second = flops[:2]
second.setLocation(*first.getLocation())
second.setOrient(first.getOrient())
print(f"moved {second.getName()} onto {first.getName()}")
design.writeDb(target)
