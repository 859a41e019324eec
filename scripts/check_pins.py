import argparse
import fnmatch
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--supply-layer", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--sdc", nargs="*", default=[])
args = parser.parse_args()

failures = []


class Unparsed(Exception):
    pass


def fail(text):
    failures.append(text)
    print(f"FAIL  {text}")


def read(path):
    if not os.path.isfile(path):
        raise Unparsed("missing file")
    with open(path) as source:
        text = source.read()
    if not text.strip():
        raise Unparsed("empty file")
    return text


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if int(lsb) >= int(msb) else -1
    return [f"{name}[{index}]" for index in range(int(msb), int(lsb) + step, step)]


# NETLIST
def netlist_ports(path):
    text = re.sub(r"//.*", "", read(path))
    match = re.search(rf"^module\s+{re.escape(args.top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise Unparsed(f"no module {args.top}")
    listed = {name.strip() for name in match.group(1).split(",")}
    ports = {}
    pattern = r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);"
    for direction, msb, lsb, names in re.findall(pattern, match.group(2), re.M):
        for name in names.split(","):
            name = name.strip()
            if name not in listed:
                raise Unparsed(f"{direction} {name} is not in the port list of {args.top}")
            for bit in bits(name, msb or None, lsb or None):
                ports[bit] = direction
    declared = {re.sub(r"\[\d+\]$", "", port) for port in ports}
    if listed - declared:
        raise Unparsed(f"ports without a direction: {sorted(listed - declared)[:5]}")
    return ports


# LEF
def lef_pins(path):
    text = read(path)
    macro = re.search(rf"^MACRO\s+{re.escape(args.top)}\s*$(.*?)^END\s+{re.escape(args.top)}\s*$", text, re.S | re.M)
    if not macro:
        raise Unparsed(f"no MACRO {args.top}")
    signals = {}
    supplies = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
        use = re.search(r"^\s*USE\s+(\w+)\s*;", body, re.M)
        if not direction:
            raise Unparsed(f"PIN {name} without DIRECTION")
        kind = use.group(1) if use else "SIGNAL"
        if kind in ("POWER", "GROUND"):
            supplies[name] = (kind, set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)))
        else:
            signals[name] = direction.group(1).lower()
    declared = len(re.findall(r"^\s*PIN\s+\S+\s*$", macro.group(1), re.M))
    if declared != len(signals) + len(supplies):
        raise Unparsed(f"{declared} PIN statements, {len(signals) + len(supplies)} read")
    return signals, supplies


# LIBERTY
LIBERTY_TOKEN = re.compile(
    r"\s*(?:(?P<group>\w+)\s*\((?P<group_args>[^)]*)\)\s*\{"
    r"|(?P<end>\})"
    r"|(?P<attribute>\w+)\s*:\s*(?P<value>(?:\"[^\"]*\"|[^;\"])*)\s*;"
    r"|(?P<complex>\w+)\s*\((?P<complex_args>(?:\"[^\"]*\"|[^)\"])*)\)\s*;?)",
    re.S,
)


def liberty_pins(path):
    text = re.sub(r"/\*.*?\*/", "", read(path), flags=re.S)
    text = text.replace("\\\n", " ")
    stack = []
    cells = {}
    position = 0
    while position < len(text):
        if not text[position:].strip():
            break
        token = LIBERTY_TOKEN.match(text, position)
        if not token:
            line = text.count("\n", 0, position) + 1
            raise Unparsed(f"unparsed text at line {line}: {text[position:position + 40].strip()!r}")
        position = token.end()
        if token.group("group"):
            stack.append([token.group("group"), token.group("group_args").strip().strip('"'), {}])
        elif token.group("end"):
            if not stack:
                raise Unparsed("unbalanced }")
            kind, name, attributes = stack.pop()
            cell = next((entry[1] for entry in stack if entry[0] == "cell"), None)
            if kind in ("pin", "bus") and cell is not None:
                cells.setdefault(cell, []).append((kind, name, attributes.get("direction"),
                                                   [entry[1] for entry in stack if entry[0] == "bus"]))
        elif token.group("attribute") and stack:
            stack[-1][2][token.group("attribute")] = token.group("value").strip().strip('"')
    if stack:
        raise Unparsed(f"group {stack[-1][0]}({stack[-1][1]}) not closed")
    if args.top not in cells:
        raise Unparsed(f"no cell {args.top}")
    pins = {}
    buses = {}
    for kind, name, direction, parents in cells[args.top]:
        if kind == "bus":
            buses[name] = direction
            continue
        if direction is None and parents:
            direction = buses.get(parents[-1])
        if direction is None:
            raise Unparsed(f"pin {name} without direction")
        pins[name] = direction
    for bus in buses:
        if not any(re.fullmatch(rf"{re.escape(bus)}\[\d+\]", pin) for pin in pins):
            raise Unparsed(f"bus {bus} without bit pins")
    return pins


# SDC
DIRECTIONS = {
    "create_clock": "input",
    "set_input_delay": "input",
    "set_case_analysis": "input",
    "set_driving_cell": "input",
    "set_input_transition": "input",
    "set_output_delay": "output",
    "set_load": "output",
}
PATH_COMMANDS = {"set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"}
OTHER_COMMANDS = {"set_clock_uncertainty", "set_propagated_clock", "set_timing_derate", "set_clock_latency",
                  "set_clock_groups", "set_disable_timing", "set_max_capacitance", "set_max_transition",
                  "set_max_fanout"}


def sdc_ports(path):
    uses = []
    for number, line in enumerate(read(path).split("\n"), 1):
        code = re.sub(r";\s*#.*$", "", line).strip()
        if not code or code.startswith("#"):
            continue
        command = code.split()[0]
        if command not in DIRECTIONS and command not in PATH_COMMANDS and command not in OTHER_COMMANDS:
            raise Unparsed(f"line {number}: unknown command {command}")
        if "get_ports" in code and not re.search(r"\[get_ports\s", code):
            raise Unparsed(f"line {number}: get_ports outside brackets")
        for option, query in re.findall(r"(?:(-\w+)\s+)?\[get_ports\s+(\{[^}]*\}|[^\]\s]+)\]", code):
            if command in DIRECTIONS:
                wanted = DIRECTIONS[command]
            elif command in PATH_COMMANDS:
                wanted = {"-from": "input", "-to": "output"}.get(option)
            else:
                raise Unparsed(f"line {number}: {command} names ports")
            for pattern in query.strip("{}").split():
                uses.append((number, command, pattern, wanted))
    return uses


def glob(pattern, names):
    expression = fnmatch.translate(pattern.replace("[", "\0").replace("]", "\1"))
    expression = expression.replace("\0", r"\[").replace("\1", r"\]")
    return [name for name in names if re.fullmatch(expression, name)]


# COMPARE
def compare(view, pins, ports):
    for name in sorted(set(ports) - set(pins)):
        fail(f"{view}: no pin {name} ({ports[name]} in the netlist)")
    for name in sorted(set(pins) - set(ports)):
        fail(f"{view}: pin {name} ({pins[name]}) is no port of the netlist")
    for name in sorted(set(pins) & set(ports)):
        if pins[name] != ports[name]:
            fail(f"{view}: pin {name} is {pins[name]}, the netlist has {ports[name]}")


def load(view, reader, path):
    try:
        return reader(path)
    except Unparsed as error:
        fail(f"{view} {path}: {error}")
    except (OSError, UnicodeDecodeError, ValueError) as error:
        fail(f"{view} {path}: cannot read: {error}")
    return None


ports = load("netlist", netlist_ports, args.netlist)
if ports is None:
    sys.exit(1)
print(f"netlist {args.netlist}: {args.top} has {len(ports)} ports")

lef = load("lef", lef_pins, args.lef)
if lef is not None:
    signals, supplies = lef
    compare(f"lef {args.lef}", signals, ports)
    for name, kind in (("VDD", "POWER"), ("VSS", "GROUND")):
        if name not in supplies or supplies[name][0] != kind:
            fail(f"lef {args.lef}: no {kind} pin {name}")
    for name, (kind, layers) in sorted(supplies.items()):
        if layers != {args.supply_layer}:
            fail(f"lef {args.lef}: supply pin {name} on {sorted(layers)}, not on {args.supply_layer} alone")
    print(f"lef {args.lef}: {len(signals)} signal pins, supplies {sorted(supplies)}")

for path in args.liberty:
    pins = load("liberty", liberty_pins, path)
    if pins is not None:
        compare(f"liberty {path}", pins, ports)
        print(f"liberty {path}: {len(pins)} pins")

for path in args.sdc:
    uses = load("sdc", sdc_ports, path)
    if uses is None:
        continue
    for number, command, pattern, wanted in uses:
        matched = glob(pattern, ports)
        if not matched:
            fail(f"sdc {path}:{number}: {command} names port {pattern}, which the netlist does not have")
        for name in matched:
            if wanted and ports[name] != wanted:
                fail(f"sdc {path}:{number}: {command} takes {name} as {wanted}, the netlist has {ports[name]}")
    print(f"sdc {path}: {len(uses)} port patterns")

views = 2 + len(args.liberty) + len(args.sdc)
print(f"pin check of {args.top}: {views} views, {len(ports)} ports, {len(failures)} differences")
sys.exit(1 if failures else 0)
