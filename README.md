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

![Routed top of release 2.1: the four partitions in stripe order under the north strip that holds the top's logic and every wide interface (run clean-2.1c)](runs/top_release21.png)

Releases 1.0, 1.1, 2.0 and 2.1 are signed off. Release 2.1 mends four faults of
release 2.0 on legal input (`doc/design_review.rst`, D-1 to D-4) and keeps its power
plan. Its sources are commit `7659616`. One `make signoff THREADS=8` of that commit
in a new clone with an empty build folder and an empty HOME (run clean-2.1c) gave
SIGNOFF PASS at both levels, and every own step passed. `signoff run --release`
passed at both levels on its build, and `make handoff` wrote the views from it and
passed its pin check. The block spends 236.02 mW against the specification's
238.7 mW.

## Targets and results

Figures are from run clean-2.1c (`runs/release21.rst`), release 2.1's layout,
unless a row names another run. Sign-off times at its own corners with 5%
OCV. Flat timing and the clock-tree report read the kit's cell Liberty on sign-off's
extractions.

| target | specification | measured | run or report |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns) | setup +0.130 ns in the partition, +0.619 ns at the top (sign-off, slow); flat across both levels +0.040 ns | sign-off; `make flat-timing` |
| hold | checked at fast | +0.064 ns in the partition, +0.081 ns at the top (sign-off); flat +0.062 ns | sign-off; `make flat-timing` |
| block power (typical, workload activity) | at most 238.7 mW, partition at most 58.2 mW | 236.02 mW; partition 57.79 mW | sign-off |
| throughput | 373 Mpixel/s needed, 460 planned | 460 Mpixel/s | testbench `test=workload` |
| latency, last lane's line start to first output pixel | (S+1) line periods + 48 core cycles (1581.1 to 1581.9 cycles with the run's slowest lane) | 1575.6 of 1581.1 cycles; worst margin 3.2 cycles (1578.7 of 1581.9, release 2.0's bench) | testbench `test=latency`; `test=reset_core` |
| 64-line field, offset lanes, 8 words of skew, against the model | no overflow, exact match | exact match, ERROR 0, with lanes at -300 and +300 ppm 8.00 to 9.00 words apart, slow lane last and first; the early lane's buffer peaks at 28 of 32 words in its writer's view (limit 29, release 2.0's bench) | testbench `test=skew`, `test=skew_mirrored`; `make buffer-occupancy` |
| correction stages | 2 to 4 | 2 | first synthesis (`doc/specification.rst`) |
| cells | about 78,000 placed | 173,201 placed without fill (partition 42,294, top 4,025); 142,946 at synthesis (partition 35,156, top 2,322) | sign-off |
| outline | about 2.2:1 | 4097.28 x 1863.54 um (2.199:1), partitions 997.92 x 1719.90 um | `doc/specification.rst` |
| utilization in partitions | 52% (standard cells over core less SRAMs) | 52.1% routed (633,726 um2), within the floorplan check's 51.5% to 52.5% | `make utilization` |
| core insertion delay and skew | 5.1 ns, 0.8 ns across the hierarchy | 3.686 ns; skew 0.736 ns at slow, 0.317 ns at fast | `make clock-tree-report` |
| lane insertion delay and skew | 4.6 ns, 0.5 ns | worst 1.956 ns and 0.065 ns at slow | `make clock-tree-report` |
| clock slew (typical) | 150 ps | partition 77.2 ps, top 122.8 ps | sign-off |
| Gray buses | spread 1.0 ns, launch to first synchronizer 6.0 ns, both corners | all 8 buses pass: worst spread 0.141 ns and delay 0.532 ns at slow, 0.059 ns and 0.224 ns at fast | `make gray-table`, `doc/gray_table.rst` |
| column-driver outputs in the hand-off Liberty | output delay 4.3 ns, hold 0.5 ns | setup +0.898 ns at slow, hold +0.065 ns at fast | `make handoff` |
| global-route overflow | none before detailed routing | 0 at both levels | flow logs |
| scan shift through every chain | each chain shifts its patterns unchanged | partition 3 chains, 4,157 flops; top 14 chains, 17,163 flops | `make scan-shift-LEVEL` |
| coverage | 90% of lines and branches | partition 99.0% of lines, 98.0% of branches; top 99.5% of lines, 98.1% of branches | sign-off |
| mutants | 26 of 30, 14 of 20 in control logic | 28 of 30 and 18 of 20 at each level (the partition with its own bench alone) | sign-off; `runs/mutants.rst` |
| static IR drop | 1.5% a level (3% a rail in all) | partition 0.078%, top 0.060% | sign-off |
| DRC, LVS, antennas | clean | clean at both levels; across the partitions' edges no net over a ratio of 220 in the stricter reading, one at 200.2 | sign-off; `make antenna-gds` |

## Release 2.1

Release 2.1 mends four faults of release 2.0 on legal input (`doc/design_review.rst`,
D-1 to D-4) and keeps its power plan. Both levels were laid out again from the mended
sources (runs clean-2.1, fix-2.1, x22 to x28, clean-2.1b and clean-2.1c,
`runs/release21.rst`).

Release notes:

- A lane reset clears that lane's capture alone, which leaves reset waiting for a
  field start, so a field start on the first lane edge after the reset is taken.
  The read side keeps its words up to the fifth core edge after the fall, so that a
  release that the deskew decided before it found the reset loads a whole row, and
  then empties the buffer under the reset, so the reset lane runs no flush handshake.
- A lane reset flushes the other three buffers through their request and acknowledge
  handshake, which ends at most 280.9 ns after the fall. A lane reset that falls
  while the core is out of reset therefore lasts at least 400 ns, so that those lanes
  take words again eight words before the reset lane can take a field start.
- The core learns of a lane reset only through a synchronizer, and the core and the
  fabric see each other's reset through plain two-flop synchronizers, so no reset of
  one domain clears a register that another domain samples.
- `FIELD_COUNT` counts a field when its first flush line is released, so a field
  that an error cuts after its last data line's release is not counted.
- The testbenches have five new tests, each of which fails on release 2.0's RTL:
  `reset_lane_field_start`, `cut_field_count` and `cut_first_release` at the top,
  `reset_lane_start` and `reset_lane_release` in the partition. The top's
  `reset_lane_minimum_start` fails with lane resets of 100 ns, release 2.0's minimum,
  and passes at 400 ns.
- The partition's north band is 166.32 um (44 rows), since 170 um left the interface
  bands too little spare height for the new netlist.
- Release 2.0's partition rerouted one net by name in its second ECO round. That
  list no longer applies and is kept, outside the build, as
  `flow/retired/ffc_stripe_reroute.tcl`; `flow/round.tcl` reads it as
  `flow/ffc_stripe/reroute.tcl` at commit `72ad317`.
- The lane capture resets to the all-zero state code, and the buffer's read side
  to `READING`, since the kit has no set flip-flop and a bit that resets to 1
  becomes an inverted flop that the rtl check cannot pair. The partition's
  configuration lists no register under `[[retimed]]`.
- The ECO gives useful skew to stage 1's `out_value` (two clock buffers), stage 1's
  `p_base[0]` (one), stage 2's `p_base[0]` (three), `p_reserve` and `moved[0]`'s bits
  39, 49 and 50 (one or two) on the routed tree (`flow/ffc_stripe/eco_skew.tcl`,
  which only the ECO reads). Each register that the tree builder hung on a branch
  net of the tree takes a clock buffer of its own.
- At the top, the round balances the partitions' clock pins on the ECO's extraction,
  padding a pin by the step of a buffer ahead of it (0.16 ns). In run clean-2.1c it
  padded stripe 1's pin with one buffer, which took the pins from 0.120 to 0.067 ns
  apart.

Run clean-2.1c (`runs/release21.rst`) built commit `7659616` with one `make
signoff THREADS=8` in a new clone with an empty build folder and an empty HOME,
without a hold or a move between commits, and all 14 of its steps passed. Run
clean-2.1b, of commit `67d8715` and `9e791b4`, had missed the core clock's skew
(0.814 ns) before the round balanced the partitions' clock pins.

| figure | release 2.0 (clean-2.0e) | release 2.1 (clean-2.1c) |
|---|---|---|
| sign-off | SIGNOFF PASS, 29 and 31 checks | SIGNOFF PASS, 29 and 31 checks; `--release` passed at both levels |
| setup, sign-off slow: partition, top | +0.183 ns, +0.325 ns | +0.130 ns, +0.619 ns |
| hold, sign-off fast: partition, top | +0.069 ns, +0.063 ns | +0.064 ns, +0.081 ns |
| block and partition power (typical, workload) | 234.85 mW, 57.52 mW | 236.02 mW, 57.79 mW (at most 238.7 and 58.2) |
| flat setup and hold (kit Liberty) | +0.034 ns, +0.052 ns | +0.040 ns, +0.062 ns |
| core insertion and skew, slow | 3.479 ns, 0.789 ns | 3.686 ns, 0.736 ns (at most 0.8) |
| lane insertion and skew, slow | 2.156 ns, 0.139 ns | 1.956 ns, 0.065 ns |
| clock slew (typical): partition, top | 146.4 ps, 119.7 ps | 77.2 ps, 122.8 ps |
| Gray buses, worst spread and delay at slow | 0.094 ns, 0.453 ns | 0.141 ns, 0.532 ns |
| partition standard cells | 631,159 um2 | 633,726 um2 |
| static IR drop: partition, top | 0.082%, 0.060% | 0.078%, 0.060% |
| mutants, all and control, each level | 27 of 30, 18 of 20 | 28 of 30, 18 of 20 |
| `col_*` hand-off setup at slow, hold at fast | +0.869 ns, +0.077 ns | +0.898 ns, +0.065 ns |
| the rtl check's `[[retimed]]` entries in the partition | 19 | none |

## Release 2.0

Release 1.1's partition spent 20.32 of its 68.49 mW in the clock network, because
the tree builder took `sg13g2_buf_16` for every tree and leaf buffer. Release 2.0
sizes the trees to their loads. The plan is in `doc/specification.rst` (Power), and
its review in `doc/design_review.rst` (R4-1 to R4-10). The full comparison with
release 1.1 is in `runs/release20.rst`.

| figure | release 1.1 | release 2.0 |
|---|---|---|
| block power, sign-off (typical, workload) | 280.80 mW | 234.85 mW (at most 238.7) |
| partition power: macros, clock network, flip-flops, logic | 68.49 mW: 21.91, 20.32, 18.57, 7.69 | 57.52 mW: 21.91, 9.54, 18.42, 7.65 |
| partition clock cells | 1,334 cells, 50,451 um2 | 1,090 cells, 24,293 um2 |
| partition standard cells, utilization | 657,156 um2, 51.9% | 631,159 um2, 51.9% |
| outline, top | 4154.88 x 1890.00 um | 4097.28 x 1863.54 um (2.199:1) |
| setup, sign-off slow: partition, top | +0.198 ns, +0.219 ns | +0.183 ns, +0.325 ns |
| hold, sign-off fast: partition, top | +0.035 ns, +0.055 ns | +0.069 ns, +0.063 ns |
| flat timing, setup and hold (kit Liberty) | +0.056 ns, +0.031 ns | +0.034 ns, +0.052 ns |
| core insertion and skew, slow | 3.584 ns, 0.606 ns | 3.479 ns, 0.789 ns |
| `col_*` hand-off setup at slow, hold at fast | +0.026 ns, +0.091 ns | +0.869 ns, +0.077 ns |

Release notes:

- The sources hold release 1.1's function. Its RTL, reference model and testbench
  changes, kept until then as patches in `eco/` for a functional ECO on release 1.0's
  routed top, are folded into `rtl/`, `model/` and `tb/`. `tb/ffc_tb.sv` and
  `tb/ffc_stripe_tb.sv` are the locked testbench, and `tb/pending` is the one list of
  open items.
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
- At the top, every gate that a partition drives has a diode beside it, since the
  partition's driver joins the net only at Metal5. `make antenna-gds` reads the
  merged GDS with a stricter copy of the kit's antenna deck (`runs/antenna.rst`).
- The shares of the core clock's 0.8 ns of skew are 0.70 ns for the partition,
  0.10 ns for the trunk, and none for the top's registers (Core skew budget).
- `make power-LEVEL` reports macros, clock network, flip-flops and logic at the
  typical corner after the clock tree and after routing (`flow/power.tcl`), with
  the workload activity of the level's synthesized netlist (`scripts/activity.py`).
  `make clock-cells` counts each level's clock cells by size.
- Synthesis can gate load-enabled registers with `ffc_clock_gate`, but gating is off:
  it saved 6.3 mW a partition in the flow's report and cost 0.549 ns of setup on the
  registers that take the useful skew into stage 2 (run stripe-k).

## Releases

| release | sources | declared | how to build it |
|---|---|---|---|
| 1.0 | commit `c9d1131` (signed off at `7fa6414`) | `c9d1131` | `git checkout c9d1131`, then `make signoff` (runs stripe-release and top-release, `runs/release.rst`) |
| 1.1 | commit `13247e4` | `6b19ab1` | `git checkout 13247e4`, then `make signoff`: it builds release 1.0, then the ECO on its routed top (`make eco-final`), and judges both (run clean-1.1, `runs/release11.rst`) |
| 2.0 | commit `72ad317` | `06c5c9d` | `git checkout 72ad317`, then `make signoff` (run clean-2.0e, `runs/release20.rst`) |
| 2.1 | commit `7659616` | `dc2d7b8` | `git checkout 7659616`, then `make signoff` (run clean-2.1c, `runs/release21.rst`) |

Release 1.0 was signed off by one `make signoff` of `7fa6414` from an empty build
folder, with SIGNOFF PASS at both levels and all seven own reports passing.

Release 1.1 is release 1.0 with a functional ECO on its routed top. It keeps every
line on the column-driver bus whole after every error and lane reset
(`doc/interface.rst`, Lines on the bus), and mends two faults of release 1.0 after
a core reset (`doc/design_review.rst`, R3-1 to R3-13). Its clean `make signoff` gave
SIGNOFF PASS for `ffc_stripe`, `mahogany_ffc` and `mahogany_ffc_eco1`, but the clone
was moved from commit `1535b51` to `13247e4` while the run was held between release
1.0's last step and the ECO's first. The two commits differ only in files that
release 1.0's rules do not read.

Release 2.0's clean `make signoff` (run clean-2.0e) built `a5b3cbb` at that one
commit from an empty build folder in 2 h 50 min at eight threads, without a hold or
a move between commits, and all 14 of its steps passed.

## Open items

- Neither bench reaches the buffer's second flush from `RELEASING`
  (`ffc_elastic_buffer.sv`, lines 237 and 238), a flush that arrives while the
  acknowledge of the last one is still high. The top's bench reached it with lane
  resets of 100 ns, and lost it when its lane-reset pulses of the minimum length
  grew to 400 ns (top coverage 99.7% to 99.5% of lines, 98.4% to 98.1% of branches).
- Three runs of the top's bench keep the lane resets of the defect reports that they
  reproduce, shorter than the 400 ns minimum: 100 ns and 392 ns in
  `reset_lane_field_start`, 120 ns in `cut_field_count` and 200 ns in
  `cut_first_release`. The partition's bench keeps 100 ns. The 400 ns minimum itself
  has 8 ns of margin over the 392.1 ns that the specification derives with every
  synchronizer late, a case that no simulation shows.
- The rtl check rests 24 of about 14,030 compare points in the stages' boundary
  logic on its random cycles rather than a proof (both releases). No register is
  waived.
- Little margin on the partition's setup on the kit's Liberty: flat setup is
  +0.040 ns in run clean-2.1c, on stage 2's registers behind stage 1's long
  `out_value` nets, whose routes moved those endpoints by up to 0.1 ns between ECO
  runs (x22 to x25).
- Clock gating of the pixel path is built but off (run stripe-k, above).
- Of the partition's clock cells, 140 `sg13g2_buf_16` still drive the elastic
  buffer's 32 gated entry clocks on the lane clock.
- Sign-off times with revision 0.1.3 of the standard-cell Liberty from its platform
  folder, while the flow, flat timing and the hand-off Liberty read revision 0.1.4
  from the kit in `$PDK_ROOT`, which is up to 6% slower on the stages' logic. Flat
  setup on the kit's Liberty is +0.040 ns, against +0.130 ns at sign-off (run
  clean-2.1c).
- The partition synthesizes to 35,065 cells against the plan's 17,000, because every
  clamp term of a correction step is computed in parallel to keep each loop to one
  cycle. The specification's ceiling is 70,000.
- A lane reset inside the report lag before a core reset may show only as
  `CORE_RESET`, as the interface allows. On the present sources
  `test=reset_cycles_report` counts 12 of 64 steps that lost `LANE_RESET` (the first
  at step 0 and the last at step 13, with 400 ns lane resets); release 2.0 counted 17
  at seed 1 and 14 at seed 2.
  Carrying the event past a core reset would need a lane reset synchronizer per lane
  in the fabric domain.
- No run places an overrun inside the cut window (review R3-7), and the exact
  column-0 cycle of the cut is not probed from the ports.
- A line in which the stripes disagree is completed before `MISMATCH` cuts the
  field. No port can make the stripes disagree, so this rests on the RTL.
- Four mutants survive at the top (0, 10, 97 and 98) and four in the partition (4,
  21, 98 and 106), in run clean-2.1c, none with a test of its own. Release 2.0 had
  five at each level, and `runs/mutants.rst` gives for each of those why no
  functional port shows it. The partition's survivor 106 (`!head_line` stuck at 1
  in the buffer's `line_ready_next`) is the change listed there as 105.
- Sign-off judges antennas on each level's own layout, where a partition's pin
  stands in for its driver, so it cannot see a net that crosses a partition's edge.
  In run top-p2 ten such nets read ratios of 315 to 562 against the kit's 200. The
  top now puts a diode beside every gate that a partition drives, and `make
  antenna-gds` reads the merged GDS in its place (`tb/pending`, row `antenna-gds`;
  `runs/antenna.rst`). One partition net reads 200.4 in that reading, within the
  220 that it allows. Run again at signoff 1.6d, the check still passes run top-p2,
  and on run clean-2.1c it again notes that the partitions' inputs are not checked
  at the top, because the abstract LEF gives their pins no `ANTENNAGATEAREA`.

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
  buses, utilization, scan chains, four-state simulation, supply feed points, antennas
  across the partitions' edges).
- `signoff/`: sign-off configurations and the specification's locked limits.
  The list of open items is `tb/pending`.
- `doc/`: specification, interface, integration notes, design review.
- `runs/`: the table of runs, their records and layout pictures.

## Tools

The project needs the machine's EDA tools: Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3, the IHP SG13G2 PDK in `$PDK_ROOT`, and the
installed `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` at every
level is signed off. Sign-off cannot see antennas on nets that cross a partition's edge, so
that item stays open in `tb/pending` and our own `make antenna-gds` stands in for it.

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
`fourstate`, `scan-shift-LEVEL`, `antenna-gds` with its fault), and the flow's
power reports of both levels (`power-LEVEL`). It takes hours and runs outside CI.
`make handoff` writes the views of the top for the chip (GDS, LEF, Liberty, netlist,
SPEF and SDC) into `build/handoff` from the signed-off build and checks their pins.
They are described in `doc/integration.rst`.
