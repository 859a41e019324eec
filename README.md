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

![Routed partition, units in their bands between the three SRAMs (run stripe-rc)](runs/stripe_rc.png)

The design is **not signed off**. Both levels have been routed to GDS through
`make gds-ffc_stripe` and `make gds-mahogany_ffc` (runs stripe-rc and top-rc, on the
outline for 52%). The last full sign-off runs are those of stripe-bands and top-bands;
stripe-rc and top-rc have had the timing checks, and the top its power and IR checks.
What fails is listed in `signoff/pending` with its figure, and the figures name the run
that made them (`runs/`).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns) | setup -1.263 ns in the partition (105 of 8,474 endpoints; -0.406 ns before the ECO), -0.418 ns at the top (7 endpoints in the deskew); flat -1.845 ns in the earlier runs | stripe-rc, top-rc sign-off timing; stripe-bands, top-bands `make flat-timing` |
| hold | checked at fast | partition met (+0.046 ns); top met in func but output hold -0.061 ns on 4 `col_data` pins, and -0.874 ns from the lane inputs in shift; flat -0.143 ns in the earlier runs | stripe-rc, top-rc sign-off timing; `make flat-timing` on stripe-bands, top-bands |
| throughput | 373 Mpixel/s needed, 460 planned | 460 Mpixel/s | testbench `test=workload` |
| latency, last lane's line start to first output pixel | (S+1) line periods + 48 core cycles (1581.1 to 1581.9 cycles with the run's slowest lane) | 1575.6 of 1581.1 cycles; worst margin 3.2 cycles (1578.7 of 1581.9) | testbench `test=latency`; `test=reset_core` |
| 64-line field, offset lanes, 8 words of skew, against the model | no overflow, exact match | exact match, ERROR 0 | testbench `test=skew` |
| correction stages | 2 to 4 | 2 | first synthesis (`doc/specification.rst`) |
| cells | about 78,000 | about 142,500 at synthesis (partition 35,063, top 2,289) | stripe-rc, top-rc |
| partition ceiling | 34,000 cells | 35,063 at synthesis | stripe-rc |
| outline | about 2.2:1 | 4154.88 x 1890.00 um (2.198:1), partitions 1012.32 x 1746.36 um | stripe-rc, top-rc, `doc/specification.rst` |
| utilization in partitions | 52% (standard cells over core less SRAMs) | 53.2% routed, within the floorplan check's 47% to 54%; 47.7% at detailed placement | stripe-rc, `make utilization` |
| core insertion delay and skew | 5.1 ns, 0.8 ns across the hierarchy | 4.309 ns and 1.660 ns flat at slow (skew fails) | stripe-bands, top-bands, `runs/reports.rst` |
| lane insertion delay and skew | 4.6 ns, 0.5 ns | worst 2.242 ns and 0.124 ns flat at slow | stripe-bands, top-bands, `runs/reports.rst` |
| Gray buses | spread 1.0 ns, launch to first synchronizer 6.0 ns, both corners | worst spread 0.107 ns, worst delay 0.463 ns, all 16 buses (flat, slow) | stripe-bands, top-bands, `runs/reports.rst` |
| global-route overflow | none before detailed routing | 0 in the partition (4,293 before the band fences) | stripe-rc, stripe-grt-free |
| scan shift through every chain | each chain shifts its patterns unchanged | 14 chains, 17,184 flops, 6 of 6 patterns each | top-bands netlists, `runs/reports.rst` |
| coverage | 90% of lines and branches | 99.4% of lines, 98.3% of branches | CI |
| mutants | 26 of 30, 14 of 20 in control logic | top 26 of 30, 18 of 20 (CI); partition 25 of 30 at its own draw | CI; `signoff run signoff/ffc_stripe.toml --only mutants` |
| static IR drop, DRC, LVS, antennas | 1.5% a level, clean | top drop 0.13% on each rail (top-rc); DRC, LVS, antennas and routing passed at both levels and IR in the partition in the last full runs | top-rc; stripe-bands, top-bands sign-off |

## Open items

- The partition synthesizes to 35,063 cells against the specification's ceiling of
  34,000 and the plan's 17,000, because every clamp term of a correction step is
  computed in parallel to keep each loop to one cycle.
- Partition setup: routing left -0.406 ns on extraction, and the ECO's repair on the
  SPEF took it to -1.263 ns at sign-off (fan-out trees of `sg13g2_buf_1` on nets that
  its repair could not time). Three ways of repairing in the ECO on global-route
  estimates stopped with tool errors (`runs/estimates.rst`). The nets between units
  (detector and exchange into stage 1) are the next paths, at about -0.4 ns.
- The partition's exchange nets break the slew and capacitance limits, and one clock
  pin has 156 ps of slew at typical against 150 ps.
- The partition's mutant check reaches 25 of 30 at its own draw against 26; the
  survivors are out of reach of a bench that mutates all four partitions alike and
  sees only the top's ports (`signoff/pending`).
- The top misses setup by 0.418 ns in the deskew, output hold by 0.061 ns on four
  `col_data` pins, and hold in shift mode on the lane inputs, where the partition's
  view keeps a check that `scan_en` disables inside the partition.
- Flat timing, clock trees across the hierarchy and the Gray bus table have not been
  run on stripe-rc and top-rc; their figures above are from stripe-bands and
  top-bands. DRC, LVS and the logic checks last ran on those runs as well.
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
