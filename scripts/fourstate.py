import argparse
import json
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "fourstate_tb.sv"


def fail(message):
    print(f"FOURSTATE FAIL: {message}")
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


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the RTL top after reset.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--root", default=".", help="folder that the design's file paths are taken from")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each tool")
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    top = design["top"]
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    files = [Path(arguments.root) / name for name in design["files"]]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        return fail(f"missing RTL {' '.join(missing)}")

    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    cell_lib = kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
    models = [kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
              kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"]
    # A hardened block among the macros is simulated as its RTL.
    macro_libs = []
    for macro in design.get("macros", []):
        if any(path.stem == macro for path in files):
            continue
        model = kit / "sg13g2_sram" / "verilog" / f"{macro}.v"
        if not model.is_file():
            return fail(f"no kit model for the macro {macro}")
        models.append(model)
        macro_libs.append(kit / "sg13g2_sram" / "lib" / f"{macro}_typ_1p20V_25C.lib")
    if macro_libs:
        models.append(kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    missing = [str(path) for path in [cell_lib, *macro_libs, *models] if not path.is_file()]
    if missing:
        return fail(f"missing kit files {' '.join(missing)}")

    # ELABORATION
    # Icarus cannot read ffc_stage.sv or ffc_detector.sv (unpacked arrays as parameters and
    # function arguments), so Yosys elaborates the RTL first and writes it as plain Verilog.
    # An if or ?: becomes a multiplexer there, and an unknown select then gives an unknown
    # result where an RTL simulator would take one branch. The check is stricter for it.
    started = time.monotonic()
    elaborated = out / f"{top}.v"
    script = out / "elaborate.ys"
    script.write_text(f"read_liberty -lib {cell_lib}\n"
                      + "".join(f"read_liberty -lib {path}\n" for path in macro_libs)
                      + f"read_slang --threads 1 --keep-hierarchy --top {top} {' '.join(map(str, files))}\n"
                      + f"hierarchy -check -top {top}\n"
                      + "proc\n"
                      + "bwmuxmap\n"
                      + "opt_clean\n"
                      + f"write_verilog -noattr {elaborated}\n")
    error = run(["yosys", "-q", "-s", str(script)], out / "elaborate.log", arguments.timeout)
    if error:
        tail(out / "elaborate.log")
        return fail(f"elaboration: yosys {error}")

    # COMPILE
    # FUNCTIONAL selects the SRAM model without timing checks.
    simulation = out / "fourstate.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "fourstate_tb", "-o", str(simulation),
               str(BENCH), str(elaborated), *map(str, models)]
    error = run(command, out / "compile.log", arguments.timeout)
    if error:
        tail(out / "compile.log")
        return fail(f"compile: iverilog {error}")
    print(f"elaborated and compiled in {time.monotonic() - started:.1f} s")

    # SIMULATION
    started = time.monotonic()
    log = out / "fourstate.log"
    error = run(["vvp", "-n", str(simulation)], log, arguments.timeout)
    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith(("UNKNOWN", "STATUS", "FOURSTATE")):
            print(line)
    if error:
        return fail(f"simulation: vvp {error}")
    print(f"simulated in {time.monotonic() - started:.1f} s")
    verdicts = [line for line in lines if line.startswith("FOURSTATE ")]
    if not verdicts:
        return fail("the bench did not reach its end marker")
    if verdicts[-1].startswith("FOURSTATE PASS") and len(verdicts) == 1:
        return 0
    return 1


if __name__ == "__main__":
    sys.exit(main())
