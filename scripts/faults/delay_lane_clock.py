import sys

import odb
from openroad import Design, Tech

# Feeds one lane flip-flop's clock through a chain of twelve delay cells, so that it becomes
# the latest sink of lane_clk by several nanoseconds.
source, target = sys.argv[1:]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
flop = block.findInst(r"u_buffer.u_capture.word_index\[3\]_reg")
master = tech.getDB().findMaster("sg13g2_dlygate4sd3_1")
if flop is None or master is None:
    sys.exit("no lane flip-flop u_buffer.u_capture.word_index[3]_reg or no sg13g2_dlygate4sd3_1")

clock_pin = flop.findITerm("CLK")
net = clock_pin.getNet()
clock_pin.disconnect()
x, y = flop.getLocation()
for index in range(12):
    cell = odb.dbInst.create(block, master, f"clock_delay_{index}")
    cell.setLocation(x, y)
    cell.setPlacementStatus("PLACED")
    cell.findITerm("A").connect(net)
    net = odb.dbNet.create(block, f"clock_delay_{index}")
    cell.findITerm("X").connect(net)
    for supply, name in (("VDD", "VDD"), ("VSS", "VSS")):
        cell.findITerm(name).connect(block.findNet(supply))
clock_pin.connect(net)
print(f"{flop.getName()}/CLK now behind 12 delay cells")
design.writeDb(target)
