import argparse
import json
import subprocess
import sys
import time
from pathlib import Path

from scan_chains import kit_liberty

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "buffer_occupancy_tb.sv"
CELL_MODELS = [ROOT / "tests" / "models" / "sg13g2_slgcp_1.sv"]
RUNS = ["skew", "skew_mirrored"]


def fail(message):
    print(f"BUFFER OCCUPANCY FAIL: {message}")
    return 1


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"
        except OSError as error:
            return str(error)
    return None if result.returncode == 0 else f"exit code {result.returncode}"


def tail(log, lines=15):
    print("".join(Path(log).read_text(errors="replace").splitlines(keepends=True)[-lines:]), end="")


def build(design, out, kit, sources, arguments):
    """Builds the bench and returns its path, or None after printing the failure."""
    # CELL AND MEMORY MODELS
    # Flops come from the Liberty functions, the clock gate from tests/models and the SRAM from
    # the kit's behavioural model, since the runs check every pixel.
    sram = kit[0].parent.parent.parent / "sg13g2_sram" / "verilog"
    memories = [sram / f"{macro}.v" for macro in design.get("macros", []) if (sram / f"{macro}.v").is_file()]
    memories.append(sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    if len(memories) < 2 or not memories[-1].is_file():
        fail(f"no kit model of the macros {' '.join(design.get('macros', []))}")
        return None
    script = out / "cells.ys"
    script.write_text(f"read_liberty -ignore_miss_func {kit[0]}\nwrite_verilog -noattr {out / 'cells.v'}\n")
    error = run(["yosys", "-q", "-s", str(script)], out / "cells.log", arguments.timeout)
    if error:
        tail(out / "cells.log")
        fail(f"cell models: yosys {error}")
        return None

    # BUILD
    # The bench's main process is one coroutine of about 240,000 lines of C++. On a machine that was
    # also running a layout, gcc took 92 minutes over it at -O1 and under 10 minutes at -O0, where the
    # two runs took 17 s each and gave the same peaks.
    started = time.monotonic()
    objects = out / "obj"
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O0",
               "--top-module", "buffer_occupancy_tb",
               "--Mdir", str(objects), "-o", "buffer_occupancy", str(out / "cells.v"), *map(str, memories),
               *map(str, CELL_MODELS), *map(str, sources), str(BENCH)]
    error = run(command, out / "build.log", arguments.timeout)
    if error:
        tail(out / "build.log")
        fail(f"build: verilator {error}")
        return None
    print(f"bench built in {time.monotonic() - started:.1f} s")
    return objects / "buffer_occupancy"


def main():
    parser = argparse.ArgumentParser(description="Peak occupancy of every elastic buffer in the skew runs.")
    parser.add_argument("--design", required=True, help="design JSON of the top")
    parser.add_argument("--out", required=True, help="folder for the generated files and logs")
    parser.add_argument("--skew", type=float, help="lane skew in words, in place of the runs' own")
    parser.add_argument("--bench", help="a bench built by an earlier call, in place of a new build")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool")
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    sources = [ROOT / name for name in design["files"] + design["bench"]["files"]]
    kit = kit_liberty(design)
    missing = [str(path) for path in sources + kit + CELL_MODELS + [BENCH] if not path.is_file()]
    if missing:
        return fail(f"missing {' '.join(missing)}")

    if arguments.bench:
        bench = Path(arguments.bench)
        if not bench.is_file():
            return fail(f"no bench {bench}")
    else:
        bench = build(design, out, kit, sources, arguments)
        if bench is None:
            return 1

    # RUNS
    failed = []
    for name in RUNS:
        log = out / f"{name}.log"
        plusargs = [f"+test={name}"] + ([f"+skew={arguments.skew}"] if arguments.skew is not None else [])
        error = run([str(bench), *plusargs], log, arguments.timeout)
        lines = log.read_text(errors="replace").splitlines()
        for line in lines:
            if line.startswith(("ERROR", "FIGURE", "lane ", "OCCUPANCY", "BENCH")):
                print(f"{name}: {line}")
        if error:
            failed.append(f"{name} ({error})")
        elif "BENCH PASS" not in lines:
            failed.append(f"{name} (no BENCH PASS)")
        elif not any(line.startswith("OCCUPANCY PASS") for line in lines):
            failed.append(f"{name} (occupancy)")
        elif not any(line.startswith("FIGURE buffer_margin_words ") for line in lines):
            failed.append(f"{name} (no margin figure)")
    if failed:
        return fail(", ".join(failed))
    print(f"BUFFER OCCUPANCY PASS: {' '.join(RUNS)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
