import collections
import re
import sys

from openroad import Design, Tech

if len(sys.argv) != 2:
    sys.exit("usage: openroad -python area_classes.py DATABASE.odb")

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
if block is None:
    sys.exit(f"ERROR {sys.argv[1]} holds no block")
dbu = block.getDbUnitsPerMicron()
library = tech.getDB().getLibs()


def area(master):
    return master.getWidth() * master.getHeight() / dbu ** 2


# Smallest master of each cell family, the size that synthesis maps to before repair
smallest = {}
for lib in library:
    for master in lib.getMasters():
        family = re.sub(r"_[0-9]+$", "", master.getName())
        if family not in smallest or area(master) < smallest[family]:
            smallest[family] = area(master)

# CLASSES
# By the names that each tool gives its cells, first match wins.
rules = [
    ("clock tree", r"^(clkbuf|clkload|clknet)|_clock_buffer$|^skew_|_port_buffer$|_trunk|_pad_\d+_buffer$|_register_delay_"),
    ("hold buffers", r"^hold\d+$"),
    ("ties", None),
    ("antenna diodes", r"^ANTENNA"),
    ("port buffers", r"^(input|output)\d+$"),
    ("repair buffers", r"^(wire|fanout|max_cap|load_slew|rebuffer|split|clone)\d+$"),
]
areas = collections.Counter()
counts = collections.Counter()
upsized = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() == "CORE_SPACER":
        continue
    name = inst.getName()
    leaf = re.split(r"[./]", name.replace("\\", ""))[-1]
    kind = None
    if master.getName().startswith("sg13g2_tie"):
        kind = "ties"
    else:
        for label, pattern in rules:
            if pattern and re.search(pattern, leaf):
                kind = label
                break
    if kind is None:
        kind = "scan flip-flops" if master.getName().startswith("sg13g2_sdf") else "logic"
        family = re.sub(r"_[0-9]+$", "", master.getName())
        upsized += area(master) - smallest.get(family, area(master))
    areas[kind] += area(master)
    counts[kind] += 1

total = sum(areas.values())
print(f"Standard-cell area of {block.getName()} in {sys.argv[1]} by class")
print()
print(f"{'class':<20} {'cells':>8} {'um2':>10} {'share':>7}")
for kind in ("scan flip-flops", "logic", "clock tree", "hold buffers", "port buffers", "repair buffers",
             "ties", "antenna diodes"):
    print(f"{kind:<20} {counts[kind]:>8} {areas[kind]:>10.0f} {100 * areas[kind] / total:>6.1f}%")
print(f"{'total':<20} {sum(counts.values()):>8} {total:>10.0f}")
print()
print(f"of which upsizing of flip-flops and logic above their smallest size: {upsized:.0f} um2")
