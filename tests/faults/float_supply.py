# Deliberate fault for the floorplan check: one flip-flop's VDD pin left off the supply net.
import sys

from openroad import Design, Tech

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
flop = next(inst for inst in design.getBlock().getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf"))
for term in flop.getITerms():
    if term.getMTerm().getSigType() == "POWER":
        term.disconnect()
        print(f"disconnected {flop.getName()}/{term.getMTerm().getName()}")
design.writeDb(target)
