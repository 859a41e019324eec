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

![Routed partition, units in their bands between the three SRAMs (run stripe-eco)](runs/stripe_eco.png)

The design is **not signed off**. Both levels are built to GDS by `make gds-ffc_stripe`
and `make gds-mahogany_ffc` on the outline for 52%, and both have had a full sign-off
run (partition stripe-eco, top top-lim). The top meets setup and hold in both modes;
the partition misses setup by 0.408 ns. What fails is listed in `signoff/pending` with
its figure, and the figures name the run that made them (`runs/`).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns) | setup -0.408 ns in the partition (31 of 8,474 endpoints), met at the top; -0.660 ns flat | stripe-eco, top-lim sign-off; `make flat-timing` |
| hold | checked at fast | met in the partition (+0.052 ns) and at the top in both modes; -0.208 ns flat on exchange words into the partitions | stripe-eco, top-lim sign-off; `make flat-timing` |
| throughput | 373 Mpixel/s needed, 460 planned | 460 Mpixel/s | testbench `test=workload` |
| latency, last lane's line start to first output pixel | (S+1) line periods + 48 core cycles (1581.1 to 1581.9 cycles with the run's slowest lane) | 1575.6 of 1581.1 cycles; worst margin 3.2 cycles (1578.7 of 1581.9) | testbench `test=latency`; `test=reset_core` |
| 64-line field, offset lanes, 8 words of skew, against the model | no overflow, exact match | exact match, ERROR 0 | testbench `test=skew` |
| correction stages | 2 to 4 | 2 | first synthesis (`doc/specification.rst`) |
| cells | about 78,000 | about 142,500 at synthesis (partition 35,065, top 2,289) | stripe-eco, top-lim |
| partition ceiling | 34,000 cells | 35,065 at synthesis | stripe-eco |
| outline | about 2.2:1 | 4154.88 x 1890.00 um (2.198:1), partitions 1012.32 x 1746.36 um | stripe-eco, top-lim, `doc/specification.rst` |
| utilization in partitions | 52% (standard cells over core less SRAMs) | 53.3% routed, within the floorplan check's 47% to 54%; 47.7% at detailed placement | stripe-eco, `make utilization` |
| core insertion delay and skew | 5.1 ns, 0.8 ns across the hierarchy | 3.472 ns and 1.283 ns flat at slow (skew fails), 0.631 ns at fast | stripe-eco, top-lim, `make clock-tree-report` |
| lane insertion delay and skew | 4.6 ns, 0.5 ns | worst 2.015 ns and 0.125 ns flat at slow | stripe-eco, top-lim, `make clock-tree-report` |
| Gray buses | spread 1.0 ns, launch to first synchronizer 6.0 ns, both corners | worst spread 0.092 ns, worst delay 0.465 ns, all 16 buses (flat, slow) | stripe-eco, top-lim, `make gray-table` |
| global-route overflow | none before detailed routing | 0 at both levels (4,293 in the partition before the band fences) | stripe-eco, top-lim, stripe-grt-free |
| scan shift through every chain | each chain shifts its patterns unchanged | 14 chains, 17,176 flops, 6 of 6 patterns each, with every functional input toggling at random | stripe-eco and top-lim netlists (`scripts/scan_shift.py`) |
| coverage | 90% of lines and branches | 99.4% of lines, 98.5% of branches | top-lim sign-off, CI |
| mutants | 26 of 30, 14 of 20 in control logic | top 26 of 30, 18 of 20 (CI); partition 25 of 30 at its own draw | CI; `signoff run signoff/ffc_stripe.toml --only mutants` |
| static IR drop, DRC, LVS, antennas | 1.5% a level, clean | IR, DRC, LVS, antennas and routing pass at both levels (top drop 0.13% on each rail) | stripe-eco, top-lim sign-off |

## Open items

- The partition synthesizes to 35,065 cells against the specification's ceiling of
  34,000 and the plan's 17,000, because every clamp term of a correction step is
  computed in parallel to keep each loop to one cycle.
- Partition setup misses by 0.408 ns on the nets from the detector's output
  registers and the exchange's received words up the logic column into stage 1.
  Placing the output registers in the next unit's band made global route worse
  (`runs/estimates.rst`), so these paths need RTL or floorplan work.
- The partition's exchange registers break the capacitance limit on 18 pins and one
  clock pin has 156 ps of slew at typical; the top has 41 pins marginally over the
  slew limit and two exchange registers over the capacitance limit.
- The comparison of the partition's netlist with its RTL reports 951 registers
  unmatched behind registers that synthesis merged; equivalence with the synthesized
  netlist and gate simulation pass.
- The partition's mutant check reaches 25 of 30 at its own draw against 26; the
  survivors are out of reach of a bench that mutates all four partitions alike and
  sees only the top's ports (`signoff/pending`).
- Across the hierarchy the core clock's skew is 1.283 ns at slow against 0.8 ns,
  and flat timing misses hold by 0.208 ns on the exchange words into the partitions.
- RTL freeze is not declared: the partition's setup calls for RTL or floorplan work
  on the nets between units.

## Layout of the repository

- `rtl/`: SystemVerilog, one module per file (`ffc_pkg.sv` holds the shared sizes).
- `model/`: the bit-exact reference model (`ffc_model.py`) and its property check.
- `tb/`, `tests/`: the self-checking top-level testbench, the case generator
  (`tests/gen_cases.py`) and the cases it writes (`tests/cases/`), and the benches of
  our own four-state and scan shift simulations.
- `constraints/`: SDC by level and mode (`func`, `shift`).
- `flow/`, `Makefile`: our own OpenROAD Tcl stages and OpenDB scripts, run by make.
- `scripts/`: our own checks and reports (floorplan, flat timing, clock trees, Gray
  buses, utilization, scan chains, four-state simulation, supply feed points).
- `signoff/`: sign-off configurations, the specification's locked limits and the
  list of open items (`signoff/pending`).
- `doc/`: specification, interface, integration notes, design review.
- `runs/`: the table of runs, their records and layout pictures.

## Tools

The project needs the machine's EDA tools: Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3, the IHP SG13G2 PDK in `$PDK_ROOT`, and the
installed `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` at every
level is signed off.

## Test command

    make ci

It runs the testbench through `signoff` at both levels with the mutant, coverage and
fault checks at the top, the flow of the partition through global and detailed
placement with its stage checks and their fault tests, the partition's abstract views,
`signoff run --early` at both levels, the floorplan check with its rejection of bad
inputs, the model's property check with its fault, the four-state and scan shift
simulations, and the bad inputs of the hierarchy reports. Known misses are listed in
`signoff/pending` and, for the floorplan check, `scripts/floorplan_misses.txt`.
`.ci/run` installs what CI needs and calls it.

## Building

`make gds-ffc_stripe`, then `make gds-mahogany_ffc`, build each level through every
stage to `build/LEVEL/final.gds`, saving a database after each stage under `build/`.
`make signoff` rebuilds every level from the committed files, runs `signoff run` on
the partition and then the top, and then our own reports (`flat-timing`,
`clock-tree-report`, `gray-table`, `utilization`, `fourstate`, `scan-shift-LEVEL`);
it takes hours and runs outside CI.
