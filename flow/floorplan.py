import os
import re
import sys

import odb
from openroad import Design, Tech

import macros

tech = Tech()
design = Design(tech)
flow_dir = os.environ["FLOW_DIR"]
build = os.environ["BUILD_DIR"]
top = os.environ["DESIGN"]


def tcl(command):
    status = design.evalTclString(f"catch {{{command}}} flow_result")
    result = design.evalTclString("set flow_result")
    if status != "0":
        sys.exit(f"{command.split()[0]}: {result}")
    return result


def setting(name):
    return tcl(f"set {name}")


def number(name):
    return float(setting(name))


def dbu(microns):
    return design.micronToDBU(microns)


def snap(value, pitch, origin=0.0):
    return origin + round((value - origin) / pitch) * pitch


# NETLIST AND VIEWS
tcl(f"source {flow_dir}/common.tcl")
tcl("read_physical")
tcl("read_views {slow fast}")
tcl(f"read_verilog {build}/1_synth.v")
tcl(f"link_design {top}")
tcl("read_constraints")
tcl("check_constraints")
block = design.getBlock()

# DIE, CORE AND ROWS
site_width = 0.48
row_height = 3.78
die_width = number("die_width")
die_height = number("die_height")
margin_x = number("core_margin_x")
margin_y = number("core_margin_y")
core = (margin_x, margin_y, die_width - margin_x, die_height - margin_y)
tcl(f"initialize_floorplan -site CoreSite -die_area {{0 0 {die_width} {die_height}}} "
    f"-core_area {{{' '.join(str(v) for v in core)}}}")

# TRACKS
# Metal1 to Metal5 take the cells' 0.48 um site pitch in x and the 0.42 um routing pitch in y,
# because the tech LEF pitches leave Metal2 off the cell grid.
for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
    tcl(f"make_tracks {layer} -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42")
tcl("make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28")
tcl("make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0")

# MACROS, KEEP-OUTS AND REGIONS
geometry = macros.place(design, tcl, setting, number, core, site_width, row_height)

# PINS
layers = {edge: tech.getDB().getTech().findLayer(setting(f"pin_layer({edge})"))
          for edge in ("north", "south", "west", "east")}
groups = tcl("join [lmap group $pin_groups {join $group |}] \\n").split("\n")
terms = {term.getName(): term for term in block.getBTerms()
         if term.getSigType() not in ("POWER", "GROUND")}


def bit_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


placed = set()
die = block.getDieArea()
for group in groups:
    edge, start, end, patterns = group.split("|")
    members = []
    for pattern in patterns.split():
        expression = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
        found = sorted((name for name in terms if expression.match(name) and name not in placed), key=bit_order)
        if not found:
            sys.exit(f"pin pattern {pattern} matches no free port")
        members += found
        placed.update(found)
    layer = layers[edge]
    vertical = edge in ("north", "south")
    width = layer.getWidth()
    depth = dbu(1.0)
    pitch = 0.48 if vertical else 0.42
    start, end = float(start), float(end)
    step = (end - start) / max(len(members) - 1, 1)
    if len(members) > 1 and step < 2 * pitch:
        sys.exit(f"pins on {edge} from {start} to {end} um stand closer than two tracks")
    for index, name in enumerate(members):
        along = dbu(snap(start + index * step, pitch))
        pin = odb.dbBPin_create(terms[name])
        if edge == "north":
            box = (along - width // 2, die.yMax() - depth, along + width // 2, die.yMax())
        elif edge == "south":
            box = (along - width // 2, 0, along + width // 2, depth)
        elif edge == "west":
            box = (0, along - width // 2, depth, along + width // 2)
        else:
            box = (die.xMax() - depth, along - width // 2, die.xMax(), along + width // 2)
        odb.dbBox_create(pin, layer, *box)
        pin.setPlacementStatus("FIRM")

unplaced = sorted(set(terms) - placed)
if unplaced:
    sys.exit(f"ports without a pin group: {' '.join(unplaced)}")

# UTILIZATION
area = lambda master: master.getWidth() * master.getHeight() / dbu(1) ** 2
cell_area = sum(area(inst.getMaster()) for inst in block.getInsts() if not inst.getMaster().isBlock())
macro_area = sum(area(inst.getMaster()) for inst in block.getInsts() if inst.getMaster().isBlock())
free_area = (core[2] - core[0]) * (core[3] - core[1]) - macro_area
print(f"standard cells {cell_area:.0f} um2 in {free_area:.0f} um2 of core less macros, "
      f"utilization {cell_area / free_area:.3f}")

macros.check(design, site_width, row_height)
design.writeDb(f"{build}/2_floorplan.odb")
