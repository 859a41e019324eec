import argparse
import os
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path


class ChainError(Exception):
    pass


# LIBERTY

LIBERTY_TOKEN = re.compile(r'"[^"]*"|\n|[{}();:,]|[^\s{}();:,"]+')


@dataclass
class Pin:
    direction: str = ""
    function: str = ""
    clock_gate_clock: bool = False


@dataclass
class Cell:
    name: str
    pins: dict = field(default_factory=dict)
    scan_in: str = ""                       # scan data pin of a scan flop
    state: tuple = ()                       # ff variables, true and inverted
    clock_gate: bool = False

    def outputs(self):
        return [name for name, pin in self.pins.items() if pin.direction == "output"]

    def inputs(self):
        return [name for name, pin in self.pins.items() if pin.direction == "input"]

    def follower(self):
        """Input pin and inversion of a buffer or inverter, else None."""
        inputs = self.inputs()
        outputs = self.outputs()
        if self.scan_in or self.clock_gate or len(inputs) != 1 or len(outputs) != 1:
            return None
        function = re.sub(r"[()\s]", "", self.pins[outputs[0]].function)
        if function == inputs[0]:
            return inputs[0], 0
        if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            return inputs[0], 1
        return None

    def inversion(self, pin):
        """0 or 1 for a flop output that gives the stored bit or its complement."""
        function = re.sub(r"[()\s]", "", self.pins[pin].function)
        true, inverted = self.state
        if function in (true, f"!{inverted}", f"{inverted}'"):
            return 0
        if function in (inverted, f"!{true}", f"{true}'"):
            return 1
        return None


def parse_liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    # A simple attribute ends at its semicolon or, in some kit files, at the end of the line.
    def group_body():
        nonlocal position
        statements = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if name in ("\n", ";"):
                continue
            if tokens[position] == ":":
                start = position + 1
                while tokens[position] not in (";", "\n"):
                    position += 1
                statements.append((name, " ".join(tokens[start:position]).strip('"'), None))
                position += 1
            elif tokens[position] == "(":
                start = position + 1
                while tokens[position] != ")":
                    position += 1
                arguments = [token.strip('"') for token in tokens[start:position] if token not in (",", "\n")]
                position += 1
                while position < len(tokens) and tokens[position] == "\n":
                    position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    body = group_body()
                    position += 1
                    statements.append((name, arguments, body))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    statements.append((name, arguments, None))
            else:
                raise ChainError(f"Liberty syntax near '{name} {tokens[position]}'")
        return statements

    return group_body()


def read_liberty(path, cells):
    statements = parse_liberty_groups(Path(path).read_text())
    libraries = [body for name, _, body in statements if name == "library" and body is not None]
    if not libraries:
        raise ChainError(f"{path} holds no library group")
    for name, arguments, body in libraries[0]:
        if name != "cell" or body is None:
            continue
        cell = Cell(arguments[0])
        for key, value, group in body:
            if key == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif key in ("pin", "bus") and group is not None:
                pin = Pin()
                for attribute, setting, _ in group:
                    if attribute == "direction":
                        pin.direction = setting.strip('"')
                    elif attribute == "function":
                        pin.function = setting
                    elif attribute == "clock_gate_clock_pin":
                        pin.clock_gate_clock = setting.strip('"') == "true"
                for pin_name in value:
                    cell.pins[pin_name] = pin
            elif key == "ff" and group is not None:
                cell.state = tuple(value)
            elif key == "test_cell" and group is not None:
                for attribute, value_names, pin_group in group:
                    if attribute == "pin" and pin_group is not None:
                        if ("signal_type", "test_scan_in", None) in pin_group:
                            cell.scan_in = value_names[0]
        cells[cell.name] = cell
    return cells


# NETLIST

NETLIST_TOKEN = re.compile(
    r"\\\S+|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|\(\*.*?\*\)|[()\[\]{}.,;:=#]",
    re.S)


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)     # name -> (msb, lsb)
    assigns: list = field(default_factory=list)
    instances: list = field(default_factory=list)  # (cell, name, {pin: expression})


class NetlistParser:
    def __init__(self, text, source):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = [token for token in NETLIST_TOKEN.findall(text) if not token.startswith("(*")]
        self.position = 0
        self.source = source

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise ChainError(f"{self.source}: expected '{expected}' but found '{token}'")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise ChainError(f"{self.source}: expected a number but found '{token}'")
        return int(token)

    def modules(self):
        found = {}
        while self.peek() is not None:
            keyword = self.take()
            if keyword != "module":
                raise ChainError(f"{self.source}: unexpected '{keyword}' outside a module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.name())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.peek()
                if token in ("input", "output", "inout"):
                    self.declaration(module)
                    continue
                module.ports.append(self.name())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            token = self.peek()
            if token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module)
                self.take(";")
            elif token == "assign":
                self.take()
                while True:
                    target = self.expression()
                    self.take("=")
                    module.assigns.append((target, self.expression()))
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            else:
                module.instances.append(self.instance())
        self.take("endmodule")
        return module

    def declaration(self, module):
        kind = self.take()
        if self.peek() in ("wire", "reg"):
            self.take()
        bits = None
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            bits = (msb, lsb)
        while True:
            name = self.name()
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
                if name not in module.ports:
                    module.ports.append(name)
            if bits is not None:
                module.ranges[name] = bits
            if self.peek() != ",":
                break
            following = self.tokens[self.position + 1]
            if following in ("input", "output", "inout"):
                self.take(",")
                break
            self.take(",")

    def instance(self):
        cell = self.name()
        if self.peek() == "#":
            self.take("#")
            self.skip_parentheses()
        name = self.name()
        if self.peek() == "[":
            raise ChainError(f"{self.source}: instance arrays are not read ({cell} {name})")
        connections = {}
        self.take("(")
        while self.peek() != ")":
            if self.peek() != ".":
                raise ChainError(f"{self.source}: {cell} {name} is connected by order, not by name")
            self.take(".")
            pin = self.name()
            self.take("(")
            connections[pin] = None if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return cell, name, connections

    def skip_parentheses(self):
        self.take("(")
        depth = 1
        while depth:
            token = self.take()
            depth += {"(": 1, ")": -1}.get(token, 0)

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            if self.peek().isdigit() and self.tokens[self.position + 1] == "{":
                count = self.number()
                self.take("{")
                inner = self.expression()
                self.take("}")
                self.take("}")
                return ("concat", [inner] * count)
            parts = [self.expression()]
            while self.peek() == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        if "'" in token:
            self.take()
            return ("const", constant_bits(token))
        if token.isdigit():
            self.take()
            return ("const", list(format(int(token), "032b")))
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
            self.take("]")
            return ("slice", name, msb, lsb)
        return ("net", name)


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower() if value[0].lower() in "bodh" else value[1].lower()
    digits = value[value.index(base) + 1:].replace("_", "").lower()
    step = {"b": 1, "o": 3, "h": 4}.get(base)
    if step is None:
        bits = list(format(int(digits), "b"))
    else:
        bits = []
        for digit in digits:
            bits += [digit] * step if digit in "xz?" else list(format(int(digit, 16), f"0{step}b"))
    width = int(width)
    bits = ["0"] * max(0, width - len(bits)) + bits
    return bits[-width:]


def read_netlists(paths):
    modules = {}
    for path in paths:
        modules.update(NetlistParser(Path(path).read_text(), path).modules())
    return modules


# FLATTENING

class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, node):
        parent = self.parent.setdefault(node, node)
        while parent != node:
            grand = self.parent[parent]
            self.parent[node] = grand
            node, parent = parent, grand
        return node

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if isinstance(second, tuple) and second[0] == "const":
                first, second = second, first
            self.parent[second] = first


def expression_bits(module, path, expression):
    kind = expression[0]
    if kind == "const":
        return [("const", bit) for bit in expression[1]]
    if kind == "concat":
        return [bit for part in expression[1] for bit in expression_bits(module, path, part)]
    name = expression[1]
    if kind == "net":
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [(path, name, index) for index in range(msb, lsb + step, step)]
        return [(path, name, None)]
    msb, lsb = expression[2], expression[3]
    if name not in module.ranges:
        raise ChainError(f"{module.name}: {name} is selected but not declared as a bus")
    step = -1 if msb >= lsb else 1
    return [(path, name, index) for index in range(msb, lsb + step, step)]


@dataclass
class Leaf:
    name: str
    cell: Cell
    pins: dict                              # pin -> [node]


def flatten(modules, top, cells):
    if top not in modules:
        raise ChainError(f"no module {top} in the netlists")
    nets = Nets()
    leaves = []
    unknown = set()

    def visit(module, path):
        for target, source in module.assigns:
            left = expression_bits(module, path, target)
            right = expression_bits(module, path, source)
            if len(left) != len(right):
                raise ChainError(f"{module.name}: assignment of {len(right)} bits to {len(left)}")
            for first, second in zip(left, right):
                nets.join(first, second)
        for cell_name, instance, connections in module.instances:
            if cell_name in modules:
                child = modules[cell_name]
                child_path = path + (instance,)
                for pin, expression in connections.items():
                    if expression is None:
                        continue
                    if pin not in child.directions:
                        raise ChainError(f"{cell_name} has no port {pin} ({'/'.join(child_path)})")
                    outer = expression_bits(module, path, expression)
                    inner = expression_bits(child, child_path, ("net", pin))
                    if len(outer) != len(inner):
                        raise ChainError(f"{'/'.join(child_path)}.{pin}: {len(outer)} bits on a "
                                         f"{len(inner)}-bit port")
                    for first, second in zip(outer, inner):
                        nets.join(first, second)
                visit(child, child_path)
            elif cell_name in cells:
                pins = {pin: expression_bits(module, path, expression)
                        for pin, expression in connections.items() if expression is not None}
                leaves.append(Leaf("/".join(path + (instance,)), cells[cell_name], pins))
            else:
                unknown.add(cell_name)

    visit(modules[top], ())
    if unknown:
        raise ChainError(f"cells with neither a module nor a Liberty cell: {' '.join(sorted(unknown))}")
    return nets, leaves


# CHAINS

@dataclass
class Chain:
    index: int
    flops: list = field(default_factory=list)
    invert: int = 0
    clocks: set = field(default_factory=set)
    error: str = ""


class ScanGraph:
    def __init__(self, modules, top, cells):
        self.module = modules[top]
        self.nets, self.leaves = flatten(modules, top, cells)
        self.drivers = {}
        self.loads = {}
        for leaf in self.leaves:
            for pin, nodes in leaf.pins.items():
                info = leaf.cell.pins.get(pin)
                if info is None:
                    raise ChainError(f"{leaf.name}: {leaf.cell.name} has no pin {pin}")
                for node in nodes:
                    root = self.nets.find(node)
                    if info.direction == "output":
                        self.drivers[root] = (leaf, pin)
                    else:
                        self.loads.setdefault(root, []).append((leaf, pin))
        self.port_of = {}
        for port, direction in self.module.directions.items():
            for node in expression_bits(self.module, (), ("net", port)):
                self.port_of.setdefault(self.nets.find(node), []).append((direction, node))

    def port_bits(self, name):
        if name not in self.module.directions:
            raise ChainError(f"{self.module.name} has no port {name}")
        nodes = expression_bits(self.module, (), ("net", name))
        return [self.nets.find(node) for node in sorted(nodes, key=lambda node: node[2] or 0)]

    def successors(self, start, parity, stop):
        """Scan inputs and stop ports reached from a net through buffers and inverters."""
        found = []
        queue = [(start, parity)]
        seen = set()
        while queue:
            node, inversion = queue.pop()
            if node in seen:
                continue
            seen.add(node)
            if node in stop:
                found.append(("port", stop[node], inversion))
            for leaf, pin in self.loads.get(node, []):
                if leaf.cell.scan_in == pin:
                    found.append(("flop", leaf, inversion))
                    continue
                follow = leaf.cell.follower()
                if follow is not None and follow[0] == pin:
                    output = leaf.cell.outputs()[0]
                    for next_node in leaf.pins.get(output, []):
                        queue.append((self.nets.find(next_node), inversion ^ follow[1]))
        return found

    def flop_outputs(self, leaf):
        result = []
        for pin in leaf.cell.outputs():
            inversion = leaf.cell.inversion(pin)
            if inversion is None:
                raise ChainError(f"{leaf.cell.name}/{pin} gives neither the flop's state nor its complement")
            for node in leaf.pins.get(pin, []):
                result.append((self.nets.find(node), inversion))
        return result

    def clock_root(self, leaf):
        clock_pins = [pin for pin in ("CLK", "CLK_N") if pin in leaf.pins]
        if not clock_pins:
            return f"{leaf.name} (no clock pin)"
        node = self.nets.find(leaf.pins[clock_pins[0]][0])
        for _ in range(1000):
            for direction, port_node in self.port_of.get(node, []):
                if direction == "input":
                    return port_display(port_node)
            driver = self.drivers.get(node)
            if driver is None:
                return "undriven" if not (isinstance(node, tuple) and node[0] == "const") else "constant"
            source, _ = driver
            if source.cell.clock_gate:
                clock = [pin for pin, info in source.cell.pins.items() if info.clock_gate_clock]
                node = self.nets.find(source.pins[clock[0]][0])
                continue
            follow = source.cell.follower()
            if follow is None:
                return f"{source.name}/{driver[1]}"
            node = self.nets.find(source.pins[follow[0]][0])
        return "a loop in the clock network"

    def trace(self):
        inputs = self.port_bits("scan_in")
        outputs = self.port_bits("scan_out")
        if len(inputs) != len(outputs):
            raise ChainError(f"scan_in has {len(inputs)} bits and scan_out {len(outputs)}")
        stop = {node: index for index, node in enumerate(outputs)}
        chains = []
        on_chain = set()
        for index, start in enumerate(inputs):
            chain = Chain(index)
            chains.append(chain)
            node_set = [(start, 0)]
            while True:
                found = []
                for node, inversion in node_set:
                    found += self.successors(node, inversion, stop)
                flops = [item for item in found if item[0] == "flop"]
                ports = [item for item in found if item[0] == "port"]
                where = f"after {chain.flops[-1].name}" if chain.flops else f"from scan_in[{index}]"
                if len(flops) > 1:
                    chain.error = f"fans out to {len(flops)} scan inputs {where}"
                elif flops and ports:
                    chain.error = f"reaches scan_out[{ports[0][1]}] and a scan input {where}"
                elif ports:
                    if len(ports) > 1 or ports[0][1] != index:
                        chain.error = f"ends on scan_out[{ports[0][1]}] {where}"
                    elif not chain.flops:
                        chain.error = "has no scan flop"
                    else:
                        chain.invert = ports[0][2]
                    break
                elif not flops:
                    chain.error = f"stops {where}: no scan input or scan_out[{index}] follows"
                if chain.error:
                    break
                _, leaf, inversion = flops[0]
                if leaf.name in on_chain:
                    chain.error = f"meets {leaf.name} a second time"
                    break
                on_chain.add(leaf.name)
                chain.flops.append(leaf)
                node_set = [(node, inversion ^ flip) for node, flip in self.flop_outputs(leaf)]
            chain.clocks = {self.clock_root(leaf) for leaf in chain.flops}
        scan_flops = [leaf for leaf in self.leaves if leaf.cell.scan_in]
        off_chain = [leaf for leaf in scan_flops if leaf.name not in on_chain]
        self_looped = [leaf for leaf in off_chain if self.feeds_itself(leaf)]
        return chains, scan_flops, off_chain, self_looped

    def feeds_itself(self, leaf):
        if leaf.cell.scan_in not in leaf.pins:
            return False
        target = self.nets.find(leaf.pins[leaf.cell.scan_in][0])
        queue = [node for node, _ in self.flop_outputs(leaf)]
        seen = set()
        while queue:
            node = queue.pop()
            if node == target:
                return True
            if node in seen:
                continue
            seen.add(node)
            for load, pin in self.loads.get(node, []):
                follow = load.cell.follower()
                if follow is not None and follow[0] == pin:
                    queue += [self.nets.find(next_node) for next_node in load.pins[load.cell.outputs()[0]]]
        return False


def port_display(node):
    _, name, index = node
    return name if index is None else f"{name}[{index}]"


def kit_liberty(design):
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    files = [kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"]
    for macro in design.get("macros", []):
        library = kit / "sg13g2_sram" / "lib" / f"{macro}_typ_1p20V_25C.lib"
        if library.exists():
            files.append(library)
    return files


def analyse(top, netlists, liberty):
    cells = {}
    for path in liberty:
        read_liberty(path, cells)
    graph = ScanGraph(read_netlists(netlists), top, cells)
    return graph.trace()


def report(chains, scan_flops, off_chain, self_looped, allow_unstitched):
    """Prints the chains and returns the list of structural failures."""
    failures = []
    for chain in chains:
        clocks = " ".join(sorted(chain.clocks)) or "-"
        state = f"ERROR {chain.error}" if chain.error else ("inverting" if chain.invert else "")
        print(f"chain {chain.index:2d}  length {len(chain.flops):5d}  clock {clocks}  {state}".rstrip())
        if chain.error:
            failures.append(f"chain {chain.index} {chain.error}")
        elif len(chain.clocks) > 1:
            failures.append(f"chain {chain.index} mixes clocks {clocks}")
    print(f"{len(scan_flops)} scan flops, {len(scan_flops) - len(off_chain)} on chains, "
          f"{len(self_looped)} unstitched (scan input from own output), "
          f"{len(off_chain) - len(self_looped)} otherwise off every chain")
    looped = {leaf.name for leaf in self_looped}
    stray = [leaf.name for leaf in off_chain if leaf.name not in looped]
    if stray:
        failures.append(f"{len(stray)} scan flops off every chain, first {' '.join(stray[:5])}")
    if self_looped and not allow_unstitched:
        failures.append(f"{len(self_looped)} scan flops are not stitched")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Trace scan chains from scan_in to scan_out.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--allow-unstitched", action="store_true")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()
    try:
        failures = report(*analyse(arguments.top, arguments.netlists, arguments.liberty),
                          arguments.allow_unstitched)
    except (ChainError, OSError) as error:
        print(f"scan chains: {error}")
        return 1
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
