import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

from scan_chains import ChainError, ScanGraph, kit_liberty, read_liberty, read_netlists, report

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan_shift_tb.sv"
CELL_MODELS = [ROOT / "tests" / "models" / "sg13g2_slgcp_1.sv"]
CHAIN_LINE = re.compile(r"^chain (\d+) length (\d+) measured (-?\d+) patterns (\d+)/(\d+) (PASS|FAIL)")


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    return 1


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"
        except OSError as error:
            return str(error)
    return None if result.returncode == 0 else f"exit code {result.returncode}"


def tail(log, lines=15):
    print("".join(Path(log).read_text(errors="replace").splitlines(keepends=True)[-lines:]), end="")


def dut_hookup(design, module):
    clocks = {clock["port"] for clock in design["clocks"]}
    resets = {}
    for reset in [design["reset"]] + design.get("more_resets", []):
        if reset:
            resets[reset["port"]] = "1'b1" if reset["active"] == "low" else "1'b0"
    for needed in ("test_mode", "scan_en", "scan_in", "scan_out"):
        if needed not in module.directions:
            raise ChainError(f"{module.name} has no port {needed}")
    # Every other input toggles at random each shift cycle, so a chain that any functional input
    # reaches in shift mode is caught.
    connections = []
    noise_bits = 0
    for port in module.ports:
        direction = module.directions[port]
        if port == "scan_in":
            value = "chain_in"
        elif port == "scan_out":
            value = "chain_out"
        elif direction != "input":
            value = ""
        elif port in clocks:
            value = "shift_clock"
        elif port in resets:
            value = resets[port]
        elif port in ("test_mode", "scan_en"):
            value = "1'b1"
        else:
            width = abs(module.ranges[port][0] - module.ranges[port][1]) + 1 if port in module.ranges else 1
            value = f"noise[{noise_bits + width - 1}:{noise_bits}]"
            noise_bits += width
        connections.append(f"    .{port} ({value})")
    return (f"  localparam int NOISE_BITS = {max(noise_bits, 1)};\n"
            f"  logic [NOISE_BITS-1:0] noise = '0;\n\n"
            f"  {module.name} dut (\n" + ",\n".join(connections) + "\n  );\n")


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a netlist.")
    parser.add_argument("--design", required=True, help="design JSON of the netlist's top")
    parser.add_argument("--out", required=True, help="folder for the generated files and logs")
    parser.add_argument("--period", type=float, default=40.0, help="shift clock period in ns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool")
    parser.add_argument("--allow-unstitched", action="store_true",
                        help="accept scan flops whose scan input is their own output")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    top = design["top"]
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for netlist in arguments.netlists:
        if not Path(netlist).is_file():
            return fail(f"no netlist {netlist}")

    # CHAINS
    started = time.monotonic()
    liberty = kit_liberty(design)
    try:
        cells = {}
        for path in liberty:
            read_liberty(path, cells)
        modules = read_netlists(arguments.netlists)
        if top not in modules:
            return fail(f"no module {top} in {' '.join(arguments.netlists)}")
        chains, scan_flops, off_chain, self_looped = ScanGraph(modules, top, cells).trace()
        failures = report(chains, scan_flops, off_chain, self_looped, arguments.allow_unstitched)
        hookup = dut_hookup(design, modules[top])
    except (ChainError, OSError) as error:
        return fail(str(error))
    print(f"chains traced in {time.monotonic() - started:.1f} s")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return fail("the netlist's chains are broken, so nothing was shifted")

    lengths = [len(chain.flops) for chain in chains]
    (out / "scan_chains.svh").write_text(
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};\n"
        f"localparam logic INVERT [CHAINS] = '{{{', '.join(str(chain.invert) for chain in chains)}}};\n"
        f"localparam int LONGEST = {max(lengths)};\n"
        f"localparam real SHIFT_PERIOD = {arguments.period};\n")
    (out / "scan_dut.svh").write_text(hookup)

    # CELL MODELS
    # Verilator takes behavioural cells, which Yosys writes from the Liberty functions. The
    # clock gate has no function in Liberty and is modelled in tests/models. Macros hold no scan flop
    # and stay empty.
    script = out / "cells.ys"
    script.write_text(f"read_liberty -ignore_miss_func {liberty[0]}\n"
                      + "".join(f"read_liberty -lib {path}\n" for path in liberty[1:])
                      + f"write_verilog -noattr {out / 'cells.v'}\n"
                      + f"write_verilog -noattr -blackboxes {out / 'macros.v'}\n")
    error = run(["yosys", "-q", "-s", str(script)], out / "cells.log", arguments.timeout)
    if error:
        tail(out / "cells.log")
        return fail(f"cell models: yosys {error}")

    # BUILD
    started = time.monotonic()
    objects = out / "obj"
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "scan_shift_tb",
               "--Mdir", str(objects), "-o", "scan_shift", f"-I{out}", str(BENCH),
               str(out / "cells.v"), str(out / "macros.v"), *map(str, CELL_MODELS), *arguments.netlists]
    error = run(command, out / "build.log", arguments.timeout)
    if error:
        tail(out / "build.log")
        return fail(f"build: verilator {error}")
    print(f"bench built in {time.monotonic() - started:.1f} s")

    # SHIFT
    started = time.monotonic()
    log = out / "scan_shift.log"
    error = run([str(objects / "scan_shift"), f"+seed={arguments.seed}"], log, arguments.timeout)
    text = log.read_text(errors="replace")
    print(text, end="")
    if error:
        return fail(f"simulation {error}")
    print(f"shifted in {time.monotonic() - started:.1f} s")

    results = {int(match.group(1)): match for match in map(CHAIN_LINE.match, text.splitlines()) if match}
    if sorted(results) != list(range(len(chains))):
        return fail(f"the bench reported chains {sorted(results)} of {len(chains)}")
    for chain in chains:
        if int(results[chain.index].group(2)) != len(chain.flops):
            return fail(f"the bench shifted chain {chain.index} with the wrong length")
    missed = [str(index) for index, match in sorted(results.items()) if match.group(6) != "PASS"]
    if missed:
        return fail(f"{'chain' if len(missed) == 1 else 'chains'} {' '.join(missed)} missed")
    if "SCAN SHIFT PASS" not in text.splitlines():
        return fail("no end marker from the bench")
    print(f"SCAN SHIFT PASS: {len(chains)} chains, {sum(lengths)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
