import os
import sys

from openroad import Design, Tech

if len(sys.argv) != 3:
    sys.exit("usage: openroad -python utilization.py DATABASE.odb REPORT (FLOW_DIR and LIMITS in the environment)")
path, report_path = sys.argv[1:]
flow_dir = os.environ["FLOW_DIR"]
limits = os.environ["LIMITS"]
for name in (path, limits):
    if not os.path.isfile(name):
        sys.exit(f"ERROR no file {name}")

tech = Tech()
design = Design(tech)
design.readDb(path)
block = design.getBlock()
if block is None or block.getName() != "ffc_stripe":
    sys.exit(f"ERROR {path} holds no block named ffc_stripe")
design.evalTclString(f"source {flow_dir}/ffc_stripe/config.tcl")
design.evalTclString(f"source {limits}")
target = float(design.evalTclString("set utilization_target"))
highest = target + float(design.evalTclString("set utilization_above"))
lowest = target - float(design.evalTclString("set utilization_below"))
dbu = block.getDbUnitsPerMicron()


def area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / dbu ** 2


# AREAS
# Fill and decap cells are CORE SPACER in this kit and are left out. Taps, ties and antenna
# diodes count as standard cells.
core = block.getCoreArea()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
fill = [inst for inst in cells if inst.getMaster().getType() == "CORE_SPACER"]
counted = [inst for inst in cells if inst.getMaster().getType() != "CORE_SPACER"]
unplaced = [inst.getName() for inst in counted if not inst.isPlaced()]
if not macros:
    sys.exit(f"ERROR {path} holds no SRAM")
if unplaced:
    sys.exit(f"ERROR {len(unplaced)} standard cells are not placed, first {unplaced[:3]}")

cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in counted) / dbu ** 2
fill_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in fill) / dbu ** 2
macro_area = sum(area(inst.getBBox()) for inst in macros)
free = area(core) - macro_area
utilization = cell_area / free
passed = lowest <= utilization <= highest

# REPORT
lines = [
    f"Utilization of ffc_stripe in {path}",
    "",
    f"{'quantity':<36} {'value':>14}",
    f"{'standard cells, fill excluded':<36} {len(counted):>8} cells",
    f"{'standard-cell area':<36} {cell_area:>11.0f} um2",
    f"{'fill and decap cells (not counted)':<36} {len(fill):>8} cells, {fill_area:.0f} um2",
    f"{'core area':<36} {area(core):>11.0f} um2",
    f"{'SRAM area':<36} {macro_area:>11.0f} um2 ({len(macros)} SRAMs)",
    f"{'core less SRAMs':<36} {free:>11.0f} um2",
    f"{'utilization':<36} {100 * utilization:>13.1f}%",
    f"{'accepted':<36} {100 * lowest:>5.1f}% to {100 * highest:.1f}%, target {100 * target:.0f}%",
    "",
]
if passed:
    lines.append(f"PASS  utilization {100 * utilization:.1f}% within {100 * lowest:.1f}% to {100 * highest:.1f}%")
else:
    side = "above" if utilization > highest else "below"
    lines.append(f"FAIL  utilization {100 * utilization:.1f}% is {side} the accepted {100 * lowest:.1f}% to {100 * highest:.1f}%")
os.makedirs(os.path.dirname(os.path.abspath(report_path)), exist_ok=True)
with open(report_path, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(0 if passed else 1)
