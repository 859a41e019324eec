# Mahogany-FFC

Mahogany-FFC is the fringing-field compensator of a 1920 x 1080 LCoS microdisplay driver,
built for IHP SG13G2 at 115 MHz. Four recovered serial lanes (54 MHz +/-300 ppm) each
carry one 480-column stripe of every color field. Each stripe has its own hardened
partition (`ffc_stripe`): lane capture, an elastic buffer into the core clock, a detector
that flags neighbour pairs whose drive difference would cause a disclination, and a chain
of correction stages that split the excess of each flagged pair between its two pixels,
keeping the pair's sum. The top (`mahogany_ffc`) holds the deskew that releases all four
stripes on one line start, the boundary-column exchange between stripes, field timing,
the output formatter that interleaves the stripes onto the 40-bit column-driver bus, and
an AHB-Lite register port on the 50 MHz fabric clock.

![Placed top level, four partitions west to east under the north strip (run top-s2)](runs/top.png)

The design is **not signed off**. It is placed at both levels; clock trees, routing, GDS
and the full sign-off run are the next work. The figures below name the run that made them.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns); placed goal -0.43 ns | placed setup at the slow corner: partition -0.273 ns, top -0.232 ns (on the earlier partition views) | stripe-s2-loops, top-s2 (`runs/`) |
| throughput | 373 Mpixel/s needed, 460 planned | 460 Mpixel/s | testbench `test=workload` |
| latency, last lane's line start to first output pixel | (S+1) line periods + 48 core cycles (1581.1 to 1581.9 cycles with the run's slowest lane) | 1575.6 of 1581.1 cycles; worst margin 3.2 cycles (1578.7 of 1581.9) | testbench `test=latency`; `test=reset_core` |
| 64-line field, offset lanes, 8 words of skew, against the model | no overflow, exact match | exact match, ERROR 0 | testbench `test=skew` |
| correction stages | 2 to 4 | 2 | first synthesis (`doc/specification.rst`) |
| cells | about 78,000 | about 142,000 at synthesis (partition 34,892, top 2,275) | stripe-s2-loops, top-s2 |
| partition ceiling | 34,000 cells | 34,892 | stripe-s2-loops |
| outline | about 2.2:1 | 4022.40 x 1825.74 um (2.20:1) | `runs/outline.rst` |
| utilization in partitions | 52% (standard cells over core less SRAMs) | 52.9% after detailed placement; unit regions 45% to 58% against 65% | CI placement of stripe-s2-loops RTL |
| insertion delay, skew, Gray bus table, IR drop, DRC, LVS | see `doc/specification.rst` | not yet measured (no clock tree or routing) | |

## Open items

- The partition synthesizes to 34,892 cells against the specification's ceiling of
  34,000 and the plan's 17,000, because every clamp term of a correction step is
  computed in parallel to keep each loop to one cycle.
- Placed slack on the partition loops is within 0.3 ns of zero, and hold is not
  repaired before the clock tree. No clock tree, routing, GDS or full sign-off run
  exists yet.
- The mutant check catches 25 of 30 over all modules (the bar is 26).
- Pairs that contain an inner stripe-edge pixel are corrected only through the boundary
  pair (`doc/specification.rst`).

## Layout of the repository

- `rtl/`: SystemVerilog, one module per file (`ffc_pkg.sv` holds the shared sizes).
- `model/`: the bit-exact reference model (`ffc_model.py`) and its property check.
- `tb/`, `tests/`: the self-checking top-level testbench, the case generator
  (`tests/gen_cases.py`) and the cases it writes (`tests/cases/`).
- `constraints/`: SDC by level and mode (`func`, `shift`).
- `flow/`, `Makefile`: our own OpenROAD Tcl stages and OpenDB scripts, run by make.
- `signoff/`: sign-off configurations and the specification's locked limits.
- `doc/`: specification, interface, integration notes, design review.
- `runs/`: the table of runs, their records and layout pictures.

## Tools

The project needs the machine's EDA tools: Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, KLayout, Python 3, the IHP SG13G2 PDK in `$PDK_ROOT`, and the installed
`signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` at every level
is signed off.

## Test command

    make ci

It runs the testbench through `signoff` at both levels with the mutant check at the top,
the flow of the partition through global and detailed placement with its stage checks
and their fault tests, the partition's abstract views, `signoff run --early` at both
levels, the floorplan check with its rejection of bad inputs, and the model's property
check with its fault. Known misses are listed in `signoff/pending` (the mutant bar,
25 of 30 caught against 26) and, for the floorplan check, `scripts/floorplan_misses.txt`
(empty now).
`.ci/run` installs what CI needs and calls it.

`make place` builds both levels through placement; the stages save a database each
under `build/`.
