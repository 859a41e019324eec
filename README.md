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

![Routed partition: the detector's SRAM on the south edge facing north, the two stages' SRAMs facing south onto their bands (run stripe-ecoskew2)](runs/stripe_ecoskew2.png)

The design is **not signed off**. The last `make signoff` from a clean checkout
(runs stripe-clean and top-clean, `runs/clean.rst`) said SIGNOFF PASS at both
levels, but two of our own reports missed: the core clock's skew across the
hierarchy (1.058 ns against 0.8 ns) and the partition's utilization (54.2%
against 52%). Both are now met in the working build, and the top's own timing is
not (`runs/skew_area.rst`):

- The partition of run stripe-ecoskew2 stands at 51.9% and passes a full sign-off
  run on its own (SIGNOFF PASS, setup +0.198 ns, hold +0.035 ns). Its tie cells are
  shared at the ECO, and two groups of stage 2's registers take one more clock
  buffer there.
- At the top (run top-close) the partitions hang on a symmetric trunk, and the
  top's registers are balanced to the partitions' mean flip-flop latency on the
  extraction at the ECO. The core skew is 0.607 ns at slow and 0.295 ns at fast.
  The top's own setup misses by 0.118 ns on the path from the deskew into field
  timing, and hold by up to 0.101 ns at fast on the eastward exchange, with the
  kit's Liberty. Flat timing fails on those two paths only. A full sign-off run
  of the top on these levels fails hold at fast (-0.056 ns, 19 endpoints) and
  slew and capacitance on 42 pins, and passes the other 29 checks (setup +0.104 ns).

No `make signoff` from a clean checkout has been run on these changes. The
figures below name the run that made them.

RTL freeze is declared at commit `60138bd`, the last commit that changed `rtl/`. The
sign-off runs since then called for no RTL change: the partition's setup was closed by
floorplan, clock tree and ECO work (`runs/closure.rst`). From here an RTL change needs
a reason from a report, a review or a failing test.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns) | partition +0.198 ns (sign-off); top **-0.118 ns** with the kit's Liberty, and flat **-0.118 ns** at slow on the deskew into field timing | stripe-ecoskew2 sign-off; top-close ECO and `make flat-timing` on the flow's extraction |
| hold | checked at fast | partition +0.035 ns (sign-off); top **-0.080 ns** with the kit's Liberty, flat **-0.101 ns** at fast on `u_exchange2.eastward_data_out` | stripe-ecoskew2 sign-off; top-close ECO and `make flat-timing` |
| throughput | 373 Mpixel/s needed, 460 planned | 460 Mpixel/s | testbench `test=workload` |
| latency, last lane's line start to first output pixel | (S+1) line periods + 48 core cycles (1581.1 to 1581.9 cycles with the run's slowest lane) | 1575.6 of 1581.1 cycles; worst margin 3.2 cycles (1578.7 of 1581.9) | testbench `test=latency`; `test=reset_core` |
| 64-line field, offset lanes, 8 words of skew, against the model | no overflow, exact match | exact match, ERROR 0, with lanes at -300 and +300 ppm 8.00 to 9.00 words apart, slow lane last and first; the early lane's buffer peaks at 28 of 32 words in its writer's view (limit 29) | testbench `test=skew`, `test=skew_mirrored`; `make buffer-occupancy` |
| correction stages | 2 to 4 | 2 | first synthesis (`doc/specification.rst`) |
| cells | about 78,000 | about 142,500 at synthesis (partition 35,065, top 2,289) | stripe-clean, top-clean |
| outline | about 2.2:1 | 4154.88 x 1890.00 um (2.198:1), partitions 1012.32 x 1746.36 um | stripe-clean, top-clean, `doc/specification.rst` |
| utilization in partitions | 52% (standard cells over core less SRAMs) | 51.9% routed (657,156 um2), within the floorplan check's 51.5% to 52.5% | stripe-ecoskew2, `make utilization` |
| core insertion delay and skew | 5.1 ns, 0.8 ns across the hierarchy | 3.577 ns; skew 0.607 ns flat at slow (partition span 0.523, trunk 0.084, top registers inside the partitions' window), 0.295 ns at fast | stripe-ecoskew2, top-close, `make clock-tree-report` on the flow's extraction |
| lane insertion delay and skew | 4.6 ns, 0.5 ns | worst 2.039 ns and 0.109 ns flat at slow | stripe-ecoskew2, top-close, `make clock-tree-report` |
| Gray buses | spread 1.0 ns, launch to first synchronizer 6.0 ns, both corners | all 8 buses pass: worst spread 0.089 ns and delay 0.437 ns at slow, 0.038 ns and 0.185 ns at fast (`doc/gray_table.rst` holds the table of top-clean, 0.089 and 0.436 ns at slow) | stripe-ecoskew2, top-close, `make gray-table` on the flow's extraction |
| global-route overflow | none before detailed routing | 0 at both levels | stripe-clean, top-clean |
| scan shift through every chain | each chain shifts its patterns unchanged | partition 3 chains, 4,163 flops; top 14 chains, 17,176 flops, with every functional input toggling at random | stripe-clean and top-clean netlists (`scripts/scan_shift.py`) |
| coverage | 90% of lines and branches | partition 99.0% of lines, 98.0% of branches; top 99.4% of lines, 98.5% of branches | stripe-clean, top-clean sign-off, CI |
| mutants | 26 of 30, 14 of 20 in control logic | partition 27 of 30 and 18 of 20 with its own bench, the main bench since `runs/mutants.rst` (25 of 30 with the top's bench before); top 26 of 30 and 18 of 20 | partition `--only design,bench,mutants`; top-clean sign-off |
| static IR drop, DRC, LVS, antennas | 1.5% a level, clean | partition: drop 0.09%, DRC, LVS, antennas pass; top: drop 0.16%, DRC, LVS, antennas pass | stripe-clean, top-clean sign-off |

## Open items

- The top's setup (-0.118 ns) and hold (-0.080 ns, flat -0.101 ns) after its ECO,
  with the kit's Liberty (run top-close). The setup path runs 8.1 ns from
  `u_deskew.settle_count` into `u_field_timing.field_count`, between leaves that
  the clock balance pads differently. Hold misses after the ECO's full reroute.
- No `make signoff` from a clean checkout has been run since stripe-clean and
  top-clean.
- The partition synthesizes to 35,065 cells against the plan's 17,000, because every
  clamp term of a correction step is computed in parallel to keep each loop to one
  cycle. The specification's ceiling is now 70,000.
- Sign-off times with revision 0.1.3 of the standard-cell Liberty from its platform
  folder, while the flow and flat timing read revision 0.1.4 from the kit in
  `$PDK_ROOT`, which is up to 6% slower on the stages' logic. The ECO repairs setup
  against the kit's revision, on the extraction scaled as sign-off scales it, with a
  margin of 0.25 ns.
- The partition's main bench is now its own (`tb/ffc_stripe_tb.sv`), with the
  top's bench as an extra bench. A full sign-off run of stripe-ecoskew2 with it
  passed every check but `record`, since its workload gives 68.49 mW against the
  71.70 mW of the top's bench. Both levels' figures were recorded again.
- Runs stripe-margin and top-margin came from a synthesis whose net numbering varied
  from run to run, so `make` does not rebuild those two layouts
  (`runs/reproducibility.rst`). stripe-clean and top-clean are what `make` builds now.

## Layout of the repository

- `rtl/`: SystemVerilog, one module per file (`ffc_pkg.sv` holds the shared sizes).
- `model/`: the bit-exact reference model (`ffc_model.py`) and its property check.
- `tb/`, `tests/`: the self-checking top-level testbench, the partition's own bench
  (`tb/ffc_stripe_tb.sv`, the partition's ports against the model), the case
  generator (`tests/gen_cases.py`) and the cases it writes (`tests/cases/`, with
  `NAME.stripeK.hex` for the partition's bench), and the benches of our own
  four-state, scan shift and buffer occupancy simulations.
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
simulations, the buffer occupancy check with its fault, and the bad inputs of the
hierarchy reports. Known misses are listed in
`signoff/pending` and, for the floorplan check, `scripts/floorplan_misses.txt`.
`.ci/run` installs what CI needs and calls it.

## Building

`make gds-ffc_stripe`, then `make gds-mahogany_ffc`, build each level through every
stage to `build/LEVEL/final.gds`, saving a database after each stage under `build/`.
`make signoff` rebuilds every level from the committed files, runs `signoff run` on
the partition and then the top, and then our own reports (`flat-timing`,
`clock-tree-report`, `gray-table`, `utilization`, `fourstate`, `scan-shift-LEVEL`);
it takes hours and runs outside CI.
`make handoff` writes the views of the top for the chip (GDS, LEF, Liberty, netlist,
SPEF and SDC) into `build/handoff` from the signed-off build and checks their pins.
They are described in `doc/integration.rst`.
