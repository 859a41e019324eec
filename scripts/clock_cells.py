import sys
from collections import Counter

from openroad import Design, Tech

if len(sys.argv) != 2:
    sys.exit("usage: openroad -python clock_cells.py DATABASE.odb")
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
if block is None:
    sys.exit(f"ERROR {sys.argv[1]} holds no block")
dbu = block.getDbUnitsPerMicron()

# CELLS THAT DRIVE CLOCK NETS
# A buffer, inverter or clock gate counts when its output net is a clock net. Registers and
# macros only load the tree.
count = Counter()
area = Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock() or "df" in name or "dll" in name or "antenna" in name:
        continue
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
    on_clock = any(iterm.getNet().getSigType() == "CLOCK" for iterm in inputs)

    # Dummy loads of the tree builder have a clock input and no output net
    if on_clock and not outputs:
        name = name + " (dummy load)"
    elif not outputs or any(iterm.getNet().getSigType() != "CLOCK" for iterm in outputs):
        continue
    count[name] += 1
    area[name] += master.getWidth() * master.getHeight() / dbu ** 2

print(f"Clock cells of {block.getName()} in {sys.argv[1]}")
print()
print(f"{'cell':<30} {'count':>7} {'area_um2':>11}")
for name in sorted(count):
    print(f"{name:<30} {count[name]:>7} {area[name]:>11.1f}")
print(f"{'total':<30} {sum(count.values()):>7} {sum(area.values()):>11.1f}")
