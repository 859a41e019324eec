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

![Routed top: the four partitions in stripe order under the north strip that holds the top's logic and every wide interface (run top-round, rebuilt as top-release)](runs/top_round.png)

Releases 1.0 and 1.1 are signed off. Release 2.0, which recovers power and area with
the clock trees sized to their loads, has a candidate at commit `a4e550f`. One
`make signoff` of it from an empty build (run clean-2.0) gave SIGNOFF PASS at both
levels and passed 11 of its 12 steps, and `signoff run --release` of the partition
and `make handoff` passed on its build. That run was stopped while its last step,
the top's power report, was building its activity bench, so release 2.0 is not
declared yet. The table of targets below still holds release 1.1's figures.

## Release 2.0 candidate

Release 1.1's partition spent 20.32 of its 68.49 mW in the clock network, because
the tree builder took `sg13g2_buf_16` for every tree and leaf buffer. The block's
target is at most 238.7 mW, 15% below release 1.1's 280.80 mW. The plan is in
`doc/specification.rst` (Power), and its review in `doc/design_review.rst` (R4-1
to R4-10). The candidate's figures against release 1.1 are in `runs/release20.rst`.

| figure | release 1.1 | release 2.0 candidate |
|---|---|---|
| block power, sign-off (typical, workload) | 280.80 mW | 234.86 mW (at most 238.7) |
| partition power: macros, clock network, flip-flops, logic | 68.49 mW: 21.91, 20.32, 18.57, 7.69 | 57.52 mW: 21.91, 9.54, 18.42, 7.65 |
| partition clock cells | 1,334 cells, 50,451 um2 | 1,090 cells, 24,293 um2 |
| partition standard cells, utilization | 657,156 um2, 51.9% | 631,159 um2, 51.9% |
| outline, top | 4154.88 x 1890.00 um | 4097.28 x 1863.54 um (2.199:1) |
| setup, sign-off slow: partition, top | +0.198 ns, +0.219 ns | +0.183 ns, +0.395 ns |
| hold, sign-off fast: partition, top | +0.035 ns, +0.055 ns | +0.069 ns, +0.065 ns |
| flat timing, setup and hold (kit Liberty) | +0.056 ns, +0.031 ns | +0.034 ns, +0.043 ns |
| core insertion and skew, slow | 3.584 ns, 0.606 ns | 3.475 ns, 0.785 ns |
| `col_*` hand-off setup at slow, hold at fast | +0.026 ns, +0.091 ns | +0.839 ns, +0.078 ns |

What changed:

- Each level names its clock buffers (`flow/cts.tcl`): `sg13g2_buf_16` at the root,
  `sg13g2_buf_8` in the tree, `sg13g2_buf_4` leaves, and no dummy loads. The top's
  trunk keeps `sg13g2_buf_16` (R4-1).
- The outline is derived again from the smaller cell area: partitions of
  997.92 x 1719.90 um and a top of 4097.28 x 1863.54 um, with a north band at least
  170 um deep. The top takes its die, its partitions' pitch and its pin positions
  from the partition's die by query.
- The partition takes the same second ECO round on its extraction as the top
  (`11_round`). The ECO gives each flip-flop whose output runs more than 150 um on
  a path short of its margin a `sg13g2_buf_8` beside it, which took stage 1's
  `out_value` into stage 2 from -0.147 to +0.034 ns on the kit's Liberty. The round
  routes again the nets that `flow/LEVEL/reroute.tcl` names, here one net whose
  route left a Metal2 notch that only sign-off's DRC sees.
- The shares of the core clock's 0.8 ns of skew are 0.70 ns for the partition,
  0.10 ns for the trunk, and none for the top's registers (Core skew budget).
- `make power-LEVEL` reports macros, clock network, flip-flops and logic at the
  typical corner after the clock tree and after routing (`flow/power.tcl`), with
  the workload activity of the level's synthesized netlist (`scripts/activity.py`).
  `make clock-cells` counts each level's clock cells by size.
- Synthesis can gate load-enabled registers with `ffc_clock_gate`, but gating is off:
  it saved 6.3 mW a partition in the flow's report and cost 0.549 ns of setup on the
  registers that take the useful skew into stage 2 (run stripe-k).

The sources now hold release 1.1's function. Its RTL change, reference model change
and testbench, kept until then as patches in `eco/` and carried into release 1.0's
routed top as a functional ECO, are folded into `rtl/`, `model/` and `tb/`. The
testbench `tb/ffc_tb.sv` and the partition's bench `tb/ffc_stripe_tb.sv` are now the
locked testbench of release 1.1, and `tb/pending` is the one list of open items. A
full build of these sources (`make signoff`) places and routes the top from the
folded RTL: that layout has not been built or signed off yet, so the folded sources
have no signed-off layout of their own.

## Earlier releases

| release | sources | declared | how to build it |
|---|---|---|---|
| 1.0 | commit `c9d1131` (signed off at `7fa6414`) | `c9d1131` | `git checkout c9d1131`, then `make signoff` (runs stripe-release and top-release, `runs/release.rst`) |
| 1.1 | commit `13247e4` | `6b19ab1` | `git checkout 13247e4`, then `make signoff`: it builds release 1.0, then the ECO on its routed top (`make eco-final`), and judges both (run clean-1.1, `runs/release11.rst`) |

Release 1.0 was signed off by one `make signoff` from a clean checkout of
`7fa6414` with an empty build folder: SIGNOFF PASS at both levels (30 checks
passed at the partition, 32 at the top), and all seven of our own reports passed
(runs stripe-release and top-release). `signoff run --release` passed at both
levels.

Release 1.1 is release 1.0 with a functional ECO on its routed top. One `make
signoff` in a new clone with an empty build folder gave SIGNOFF PASS for
`ffc_stripe`, `mahogany_ffc` and `mahogany_ffc_eco1`, and every own report passed
on both builds (run clean-1.1). That clone was moved from commit `1535b51` to
`13247e4` between release 1.0's steps and the ECO's. `signoff run
--release` on the ECO's configuration gave SIGNOFF PASS with 33 checks passed.

Release 1.1 keeps every line on the column-driver bus whole after every error and
lane reset (`doc/interface.rst`, Lines on the bus), and mends two faults of release
1.0 after a core reset:

- The deskew holds a buffer flush until the partitions have read the released
  line, except for a partition whose own buffer or lane failed, and the formatter
  sends no line that starts after an error found from a field's first release
  until its first flush line (`doc/specification.rst`, Errors inside a field;
  `doc/design_review.rst`, R3-1 to R3-13).
- A field start that the deskew first sees within 64 core cycles of the core
  leaving reset is dropped at the end of the skew window unless every lane shows
  it (review R3-13).
- A core reset clears an error event that has not reached `ERROR` yet; whether an
  event inside the report lag (40 core cycles plus 8 fabric cycles) before a core
  reset is reported is free, and `CORE_RESET` stands for it (review R3-12).
- The bench gained a bus monitor that is on in every run and twelve tests
  (`runs/eco1_tests.rst`, `runs/eco1_resets.rst`); the top's configuration now
  takes its twelve grouped runs.

Figures of release 1.1's ECO build (run clean-1.1):

| figure | release 1.0 | release 1.1 |
|---|---|---|
| cells at synthesis (top) | 2,289 | 2,362 |
| ECO | | 153 cells added (11 flops, 3 clock leaf buffers), 25 removed, 4 resized, 337 nets rerouted |
| setup, sign-off slow | +0.208 ns | +0.219 ns |
| hold, sign-off fast | +0.055 ns | +0.055 ns |
| flat timing across both levels | +0.056 / +0.031 ns | +0.056 / +0.031 ns |
| core insertion and skew (slow) | 3.565 ns, 0.607 ns | 3.584 ns, 0.606 ns |
| worst clock slew at the top (typical) | 109 ps | 118 ps (at most 150) |
| power with the partitions | 280.70 mW | 280.80 mW |
| standard-cell area at the top | 73,721 um2 | 75,479 um2 |
| DRC, LVS, antennas, IR drop | clean, 0.132% | clean, 0.131% |
| coverage, lines and branches | 99.4%, 98.5% | 99.5%, 98.6% |
| mutants, all and control | 26 of 30, 18 of 20 | 27 of 30, 18 of 20 |
| hand-off pin check | 11 views, 264 ports, 0 differences | 11 views, 264 ports, 0 differences |

The ECO scripts (`mk/eco.mk`, `flow/eco_*.py`, `flow/eco_*.tcl`) stay for the next
functional ECO; `mk/eco.mk` says what such an ECO needs.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns) | setup +0.198 ns in the partition, +0.208 ns at the top (sign-off, slow); flat across both levels +0.056 ns | stripe-release, top-release; `make flat-timing` |
| hold | checked at fast | +0.035 ns in the partition, +0.055 ns at the top (sign-off); flat +0.031 ns | stripe-release, top-release; `make flat-timing` |
| throughput | 373 Mpixel/s needed, 460 planned | 460 Mpixel/s | testbench `test=workload` |
| latency, last lane's line start to first output pixel | (S+1) line periods + 48 core cycles (1581.1 to 1581.9 cycles with the run's slowest lane) | 1575.6 of 1581.1 cycles; worst margin 3.2 cycles (1578.7 of 1581.9) | testbench `test=latency`; `test=reset_core` |
| 64-line field, offset lanes, 8 words of skew, against the model | no overflow, exact match | exact match, ERROR 0, with lanes at -300 and +300 ppm 8.00 to 9.00 words apart, slow lane last and first; the early lane's buffer peaks at 28 of 32 words in its writer's view (limit 29) | testbench `test=skew`, `test=skew_mirrored`; `make buffer-occupancy` |
| correction stages | 2 to 4 | 2 | first synthesis (`doc/specification.rst`) |
| cells | about 78,000 | about 142,500 at synthesis (partition 35,065, top 2,289) | stripe-release, top-release |
| outline | about 2.2:1 | 4154.88 x 1890.00 um (2.198:1), partitions 1012.32 x 1746.36 um | `doc/specification.rst` |
| utilization in partitions | 52% (standard cells over core less SRAMs) | 51.9% routed (657,156 um2), within the floorplan check's 51.5% to 52.5% | stripe-release, `make utilization` |
| core insertion delay and skew | 5.1 ns, 0.8 ns across the hierarchy | 3.565 ns; skew 0.607 ns at slow (partition span 0.523, trunk 0.084, top registers inside the partitions' window), 0.294 ns at fast | top-release, `make clock-tree-report` |
| lane insertion delay and skew | 4.6 ns, 0.5 ns | worst 2.159 ns and 0.109 ns at slow | top-release, `make clock-tree-report` |
| Gray buses | spread 1.0 ns, launch to first synchronizer 6.0 ns, both corners | all 8 buses pass: worst spread 0.089 ns and delay 0.437 ns at slow, 0.038 ns and 0.185 ns at fast | top-release, `make gray-table`, `doc/gray_table.rst` |
| global-route overflow | none before detailed routing | 0 at both levels | stripe-release, top-release |
| scan shift through every chain | each chain shifts its patterns unchanged | partition 3 chains, 4,163 flops; top 14 chains, 17,176 flops | stripe-release, top-release netlists (`scripts/scan_shift.py`) |
| coverage | 90% of lines and branches | partition 99.0% of lines, 98.0% of branches; top 99.4% of lines, 98.5% of branches | stripe-release, top-release sign-off |
| mutants | 26 of 30, 14 of 20 in control logic | partition 27 of 30 and 18 of 20 with its own bench alone; top 26 of 30 and 18 of 20 | stripe-release, top-release sign-off; `runs/mutants.rst` |
| static IR drop | 1.5% a level (3% a rail in all) | partition 0.087%, top 0.132% | stripe-release, top-release sign-off |
| DRC, LVS, antennas | clean | clean at both levels | stripe-release, top-release sign-off |

## Open items

- Release 1.1's clean `make signoff` ran as one `make` in one new clone, but the
  clone was moved from commit `1535b51` to `13247e4` while the loop was held between
  release 1.0's last step and the ECO's first (`runs/release11.rst`). The two
  commits differ only in files that release 1.0's rules do not read. No single run
  has gone from an empty build to the end at one commit.
- A lane reset inside the report lag before a core reset may show only as
  `CORE_RESET`, as the interface now allows. `test=reset_cycles_report` counts 17
  of 64 steps that lost `LANE_RESET` at seed 1 (steps 0 to 18) and 14 at seed 2
  (0 to 17). Carrying the event past a core reset would need a lane reset
  synchronizer per lane in the fabric domain.
- No run places an overrun inside the cut window (review R3-7), and the exact
  column-0 cycle of the cut is not probed from the ports. A lane reset in the read of
  a field's last line (R3-1) is now placed by `test=cut_last_read`, which was added
  to the ECO's bench after `13247e4`: it fails on release 1.0 (6 lines sent, 3
  expected) and passes on release 1.1 (`runs/eco1_tests.rst`).
- A line in which the stripes disagree is completed before `MISMATCH` cuts the
  field. No port can make the stripes disagree, so this rests on the RTL.
- The top's six surviving mutants of release 1.0 (0, 10, 13, 32, 96 and 97) and five
  of release 1.1 (0, 10, 13, 97 and 98, the same changes but 32) have no test of
  their own. `runs/mutants.rst` gives for each why no functional port shows it. The
  new cut-field runs were expected to catch the flush-line mutant (96, 97 in 1.1)
  and do not.
- The partition synthesizes to 35,065 cells against the plan's 17,000, because every
  clamp term of a correction step is computed in parallel to keep each loop to one
  cycle. The specification's ceiling is now 70,000.
- Sign-off times with revision 0.1.3 of the standard-cell Liberty from its platform
  folder, while the flow, flat timing and the hand-off Liberty read revision 0.1.4
  from the kit in `$PDK_ROOT`, which is up to 6% slower on the stages' logic.
- The partition took release 1.1's ECO without a round on its extraction. Release
  2.0 gives it one (`11_round`).
- Release 2.0: no `make signoff` of the candidate has run to its end yet. Run
  clean-2.0 (`runs/release20.rst`) was stopped in its last step, and the top's
  `signoff run --release` did not end.
- Release 2.0 leaves little margin on the clock: the core skew is 0.785 ns of 0.8 ns
  and the partition's clock slew 146 ps of 150 ps (top-p2, stripe-p2).
- Of the partition's clock cells, 140 `sg13g2_buf_16` still drive the elastic
  buffer's gated entry clocks on the lane clock.
- Clock gating of the pixel path is built but off (run stripe-k).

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
- `signoff/`: sign-off configurations and the specification's locked limits.
  The list of open items is `tb/pending`.
- `doc/`: specification, interface, integration notes, design review.
- `runs/`: the table of runs, their records and layout pictures.

## Tools

The project needs the machine's EDA tools: Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3, the IHP SG13G2 PDK in `$PDK_ROOT`, and the
installed `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` at every
level is signed off.

## Test command

    make ci

It runs two lanes side by side. The first runs the testbench through `signoff` at
both levels with the mutant, coverage and fault checks at the top, the model's property check with its fault, and the four-state simulation
with its fault. The second runs the flow of the partition through global and
detailed placement with its stage checks and their fault tests, the partition's
abstract views, `signoff run --early` at both levels, the floorplan check with its
rejection of bad inputs, the scan shift simulation, the buffer occupancy check with
its fault, and the bad inputs of the hierarchy reports. Each step's log is printed
when it ends, with its time. Known misses are listed in `tb/pending` and, for
the floorplan check, `scripts/floorplan_misses.txt`. `.ci/run` installs what CI
needs and calls it.

CI leaves to `make signoff` the flow of the top, the partition's and the top's
routing, every check of sign-off on layouts (timing, DRC, LVS, power and the rest),
gate-level simulation, and our own reports on routed builds.

## Building

`make gds-ffc_stripe`, then `make gds-mahogany_ffc`, build each level through every
stage to `build/LEVEL/final.gds`, saving a database after each stage under `build/`.
`make signoff` rebuilds every level from the committed files, runs `signoff run` on
the partition and then the top, and then our own reports (`flat-timing`,
`clock-tree-report`, `flat-timing-lane-fault`, `gray-table`, `utilization`,
`fourstate`, `scan-shift-LEVEL`), and the flow's power reports of both levels
(`power-LEVEL`). It takes hours and runs outside CI.
`make handoff` writes the views of the top for the chip (GDS, LEF, Liberty, netlist,
SPEF and SDC) into `build/handoff` from the signed-off build and checks their pins.
They are described in `doc/integration.rst`.
