import json
import re
import sys

stat_path, out_path = sys.argv[1], sys.argv[2]
view_paths = sys.argv[3:]

# Macro areas come from the LEF outline, since the SRAM Liberty has none.
areas = {}
for path in view_paths:
    text = open(path).read()
    for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*area\s*:\s*([0-9.eE+-]+)', text):
        areas[match.group(1)] = float(match.group(2))
    for match in re.finditer(r'^MACRO\s+(\w+).*?^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)', text, re.M | re.S):
        areas.setdefault(match.group(1), float(match.group(2)) * float(match.group(3)))

design = json.load(open(stat_path))["design"]
counts = design["num_cells_by_type"]
# Hard blocks have no view yet at synthesis, so their area is left out and said so.
blackboxes = sorted(cell for cell in counts if cell not in areas and not cell.startswith("sg13g2_"))
missing = [cell for cell in counts if cell not in areas and cell not in blackboxes]
if missing:
    sys.exit(f"no area in the views for: {' '.join(missing)}")

groups = {
    "macros": lambda cell: cell.startswith("RM_IHPSG13"),
    "buffers": lambda cell: re.match(r"sg13g2_buf_\d+$", cell),
    "ties": lambda cell: cell in ("sg13g2_tiehi", "sg13g2_tielo"),
    "flip-flops": lambda cell: re.match(r"sg13g2_(s?dfr|dfb|sdfb)", cell),
    "clock gates": lambda cell: re.match(r"sg13g2_s?lgcp", cell),
}
total = {name: [0, 0.0] for name in groups}
other = [0, 0.0]
for cell, count in counts.items():
    if cell in blackboxes:
        continue
    for name, test in groups.items():
        if test(cell):
            break
    else:
        name = None
    row = total[name] if name else other
    row[0] += count
    row[1] += count * areas[cell]

logic_cells = other[0] + total["flip-flops"][0] + total["clock gates"][0]
logic_area = other[1] + total["flip-flops"][1] + total["clock gates"][1]
with open(out_path, "w") as report:
    report.write(f"{'group':<34}{'cells':>8}{'area_um2':>14}\n")
    for name in groups:
        report.write(f"{name:<34}{total[name][0]:>8}{total[name][1]:>14.1f}\n")
    report.write(f"{'other logic':<34}{other[0]:>8}{other[1]:>14.1f}\n")
    report.write(f"{'standard cells less buffers, ties':<34}{logic_cells:>8}{logic_area:>14.1f}\n")
    for cell in blackboxes:
        report.write(f"{'hard block ' + cell:<34}{counts[cell]:>8}{'no view':>14}\n")
print(open(out_path).read(), end="")
