# Deliberate fault for the floorplan check: the lane clock pin moved from the north edge to the south edge.
import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
for pin in block.findBTerm("lane_clk").getBPins():
    for box in pin.getBoxes():
        layer = box.getTechLayer()
        x0, x1, height = box.xMin(), box.xMax(), box.yMax() - box.yMin()
    odb.dbBPin.destroy(pin)
pin = odb.dbBPin_create(block.findBTerm("lane_clk"))
odb.dbBox_create(pin, layer, x0, 0, x1, height)
pin.setPlacementStatus("FIRM")
print(f"moved lane_clk to the south edge at x {x0 / block.getDbUnitsPerMicron():.2f} um")
design.writeDb(target)
