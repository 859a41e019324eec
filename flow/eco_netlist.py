import json
import os
import re
import subprocess

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl])")
TIES = {"sg13g2_tielo": "0", "sg13g2_tiehi": "1"}
# Registers that own no wire name are numbered by ABC and dfflibmap, and the numbers move between runs.
NUMBERED = re.compile(r"^(.*\.)?_([0-9]+)_$")


# NETLIST
# Read from Yosys JSON, in which every net bit is a number shared by its driver and its loads.
class Netlist:
    def __init__(self, path, top):
        module = json.load(open(path))["modules"][top]
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.driver = {}
        self.loads = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if directions.get(pin) == "output":
                        self.driver[bit] = ("cell", name, pin, index)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin, index))
        self.names = {}
        for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1]["hide_name"], len(item[0]), item[0])):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.names:
                    self.names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"

    def kind(self, name):
        cell = self.cells[name]
        if not cell["type"].startswith("sg13g2_"):
            return "block"
        if SEQUENTIAL.match(cell["type"]):
            return "register"
        if cell["type"] in TIES:
            return "tie"
        return "gate"

    def registers(self):
        return sorted(name for name in self.cells if self.kind(name) == "register")

    def inputs(self, name):
        cell = self.cells[name]
        return {pin: bits for pin, bits in cell["connections"].items() if cell["port_directions"][pin] != "output"}

    def outputs(self, name):
        cell = self.cells[name]
        return {pin: bits for pin, bits in cell["connections"].items() if cell["port_directions"][pin] == "output"}

    # The point that a bit starts from when gates are left out: a register or block pin, a port or a constant.
    def leaf(self, bit, alias):
        if not isinstance(bit, int):
            return ("const", bit)
        source = self.driver.get(bit)
        if source is None:
            return ("const", "0")
        if source[0] == "port":
            return ("port", source[1], source[2])
        _, name, pin, index = source
        kind = self.kind(name)
        if kind == "register":
            return ("register", alias.get(name, name), pin)
        if kind == "block":
            return ("block", name, pin, index)
        if kind == "tie":
            return ("const", TIES[self.cells[name]["type"]])
        return None

    def endpoints(self, alias):
        points = {}
        for name in self.cells:
            kind = self.kind(name)
            if kind == "register":
                for pin, bits in self.inputs(name).items():
                    points[("register", alias.get(name, name), pin)] = bits[0]
            elif kind == "block":
                for pin, bits in self.inputs(name).items():
                    for index, bit in enumerate(bits):
                        points[("block", name, pin, index)] = bit
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    points[("output", name, index)] = bit
        return points


# REGISTER PAIRS
# Named registers pair by name. Numbered ones pair in the order of their numbers within a module and cell
# type, when both netlists have as many. The proof below checks the pairs with the rest.
def match_registers(old, new):
    pairs = {}
    groups = {}
    for side, netlist in (("old", old), ("new", new)):
        for name in netlist.registers():
            numbered = NUMBERED.match(name)
            if not numbered:
                if side == "new" and name in old.cells and old.kind(name) == "register":
                    pairs[name] = name
                continue
            key = (numbered.group(1) or "", netlist.cells[name]["type"])
            groups.setdefault(key, {"old": [], "new": []})[side].append((int(numbered.group(2)), name))
    for key, sides in groups.items():
        if len(sides["old"]) == len(sides["new"]):
            for (_, old_name), (_, new_name) in zip(sorted(sides["old"]), sorted(sides["new"])):
                pairs[new_name] = old_name
    added = [name for name in new.registers() if name not in pairs]
    kept = set(pairs.values())
    removed = [name for name in old.registers() if name not in kept]
    return pairs, added, removed


# CONE NETLISTS
# Each netlist's gates as one module whose inputs are the leaves and whose outputs are the endpoints, so
# that a SAT proof of each output compares next states register by register.
def identifier(key, table):
    if key not in table:
        text = re.sub(r"[^A-Za-z0-9]+", "_", "_".join(str(part) for part in key)).strip("_")
        table[key] = f"{text}_{len(table)}"
    return table[key]


def write_cones(netlist, alias, module, path, leaves, points, table):
    lines = []
    wires = set()
    bit_name = {}

    def net(bit):
        leaf = netlist.leaf(bit, alias)
        if leaf is not None:
            if leaf[0] == "const":
                return "1'b1" if leaf[1] == "1" else "1'b0"
            return identifier(leaf, table)
        if bit not in bit_name:
            bit_name[bit] = f"n{bit}"
            wires.add(bit_name[bit])
        return bit_name[bit]

    for name, cell in sorted(netlist.cells.items()):
        if netlist.kind(name) != "gate":
            continue
        pins = ", ".join(f".{pin}({net(bits[0])})" for pin, bits in sorted(cell["connections"].items()))
        lines.append(f"  {cell['type']} g{len(lines)} ({pins});")
    outputs = []
    for key in sorted(points, key=str):
        name = identifier(("end",) + key, table)
        outputs.append(name)
        lines.append(f"  assign {name} = {net(points[key])};")
    ports = [identifier(leaf, table) for leaf in sorted(leaves, key=str)]
    with open(path, "w") as handle:
        handle.write(f"module {module} ({', '.join(ports + outputs)});\n")
        for name in ports:
            handle.write(f"  input {name};\n")
        for name in outputs:
            handle.write(f"  output {name};\n")
        for name in sorted(wires):
            handle.write(f"  wire {name};\n")
        handle.write("\n".join(lines) + "\nendmodule\n")


def all_leaves(netlist, alias):
    leaves = set()
    for bit in netlist.driver:
        leaf = netlist.leaf(bit, alias)
        if leaf is not None and leaf[0] != "const":
            leaves.add(leaf)
    return leaves


def prove(old, new, pairs, liberty, work, yosys="yosys"):
    os.makedirs(work, exist_ok=True)
    new_points = new.endpoints(pairs)
    old_points = old.endpoints({})
    shared = {key: bit for key, bit in new_points.items() if key in old_points}
    leaves = all_leaves(old, {}) | all_leaves(new, pairs)
    table = {}
    write_cones(old, {}, "gold", os.path.join(work, "old_cones.v"), leaves, {k: old_points[k] for k in shared}, table)
    write_cones(new, pairs, "gate", os.path.join(work, "new_cones.v"), leaves, shared, table)
    script = os.path.join(work, "prove.ys")
    with open(script, "w") as handle:
        handle.write(
            f"read_liberty -ignore_miss_func {liberty}\n"
            f"read_verilog {work}/old_cones.v\n"
            f"read_verilog {work}/new_cones.v\n"
            "flatten gold gate\n"
            "rename -hide gold/w:* gold/x:* %d\n"
            "rename -hide gate/w:* gate/x:* %d\n"
            "equiv_make gold gate equiv\n"
            "hierarchy -top equiv\n"
            "equiv_simple\n"
            "tee -o " + os.path.join(work, "status.txt") + " equiv_status\n"
        )
    subprocess.run([yosys, "-q", "-l", os.path.join(work, "prove.log"), script], check=True, stdout=subprocess.DEVNULL)
    names = {identifier(("end",) + key, table): key for key in shared}
    status = open(os.path.join(work, "status.txt")).read()
    unproven = set()
    for match in re.finditer(r"\\(\S+)_gold \\\S+_gate", status):
        if match.group(1) in names:
            unproven.add(names[match.group(1)])
    summary = re.search(r"Found (\d+) \$equiv cells", status)
    return unproven, len(shared), summary.group(0) if summary else status.strip().splitlines()[-1]


# STRUCTURAL SIGNATURES
# Every distinct structure gets a small integer, shared by both netlists. A gate of the new netlist whose
# structure the old one has already is taken from the database instead of being copied.
class Signatures:
    def __init__(self):
        self.table = {}

    def of_bit(self, netlist, bit, alias, memo):
        if bit in memo:
            return memo[bit]
        leaf = netlist.leaf(bit, alias)
        if leaf is not None:
            key = leaf
        else:
            _, name, pin, _ = netlist.driver[bit]
            children = tuple(
                (input_pin, self.of_bit(netlist, bits[0], alias, memo))
                for input_pin, bits in sorted(netlist.inputs(name).items())
            )
            key = ("gate", netlist.cells[name]["type"], pin, children)
        memo[bit] = self.table.setdefault(key, len(self.table))
        return memo[bit]
