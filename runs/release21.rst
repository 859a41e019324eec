Lane-reset and FIELD_COUNT mends (runs stripe-r and clean-2.1)
================================================================

Release 2.0 broke three rules of the interface on legal input. A field start on
the first lane edge after a lane reset was dropped, ``FIELD_COUNT`` counted a field
that an error cut after its last data line's release, and a lane reset at the
release of a field's first line set ``MISMATCH``. All three are in the RTL, so both
levels were laid out again from the mended sources (``doc/design_review.rst``, D-1
to D-3).

Cause and fix
-------------

- The read side of a buffer left every reset in a flush whose request and
  acknowledge crossed the two domains three times after the release, about ten
  lane cycles that no reset length covered. The capture discarded every word
  meanwhile. A lane reset now clears the capture alone, which leaves reset waiting
  for a field start, and the read side empties the buffer under the reset by moving
  its read pointer onto the synchronized write pointer. No reset leaves a flush to
  run.
- The lane reset cleared the buffer's read side asynchronously, four to five core
  cycles before the deskew found the reset. A release in between loaded that
  partition's row from an empty head. The core now sees a lane reset only through
  ``u_lane_running``, and the read side keeps its words up to the fifth core edge
  after the fall. For the same reason the core and the fabric now see each other's
  reset through plain two-flop synchronizers, so neither reset clears a handshake
  register that the other domain samples.
- Field timing counted a field at the release of its last data line. It now counts
  it at the release of its first flush line, the end of the cut window.
- The capture keeps its write pointer in the Gray register alone, and the read
  pointer takes its top bit from the Gray register, so that synthesis finds no
  equal registers to merge in the buffer.

The benches
-----------

The new tests were written from the interface and the failing cases above. Each failed
on release 2.0's RTL (commit ``721acdb``) and passes on the mended RTL, together with
every run of both benches (top 20 of 20 items, partition 14 of 14).

.. list-table::
   :header-rows: 1

   * - test (run)
     - on release 2.0's RTL
   * - ``reset_lane_field_start`` (top, with ``skew,skew_mirrored``)
     - every case fails except word 0 on the eleventh lane edge, for example
       ``lane 0 reset of 392 ns, word 0 on lane edge 3 after the rise: field
       latency_short not taken, no line on the bus`` and ``ERROR 0x0100e, 0x01000
       expected``
   * - ``cut_field_count`` (top, with ``boundary``)
     - all six cut cases fail, for example ``FIELD_COUNT after a lane 0 reset found
       -13 core cycles from the first flush release: read 0x00000002 from 0x018,
       expected 0x00000001``; the control case passes
   * - ``cut_first_release`` (top, with ``latency``)
     - four steps from 35.71 to 37.23 core cycles fail, for example ``lane 3 reset
       36.77 core cycles after the last lane's word 0 (-1.65 ns from core edge 36),
       FIELD_LINES 4: ERROR 0x18000, 0x08000 expected``
   * - ``reset_lane_start`` (partition, a run of its own)
     - word 0 on the third, fourth, fifth and seventh lane edge fails: ``field start
       on lane edge 3 after a 392 ns lane reset: no line_ready with line_first within
       8 core cycles, the field start was not written``
   * - ``reset_lane_release`` (partition, a run of its own)
     - releases 0 to 4 core edges after the fall fail: ``the row that left had
       out_field 0 and out_row 3, out_field 1 and row 0 expected``

The three top tests add about 21 s of Verilator time to the bench's 317 s, most of
it in ``cut_first_release``, which sweeps the fall over every core cycle from 30 to
42 after the last lane's word 0 at two phases.

Run stripe-r
------------

The first synthesis of the mended RTL failed the floorplan's own band derivation::

   north band: 170.0 um for 73812 um2 of cells
   the core is 0.9 um short of the interface bands that the units need

Release 2.0's 170 um north band had left the interface bands 1.0 um of spare
height. The mended RTL does not touch the detector or the stages, but synthesis of
the new netlist gave stage 2 938 um2 more, which needs 1.9 um more band. The
north band is now 44 rows (166.32 um); its logic needs 155 um at the density
limit. Run again with that band, the partition had no global-route overflow and
-0.007 ns of setup after repair at global route, and detailed routing ended with
no violations. It was stopped in its ECO stage, since run clean-2.1 builds the same
inputs from an empty folder.

Run clean-2.1
-------------

Run clean-2.1 built commit ``e075591`` in a new clone from an empty build folder,
partition first. Its detailed routes were byte-identical in size to run stripe-r's,
as the flow repeats exactly at eight threads. The partition's sign-off checks that
give the recorded figures were run on it::

   FAIL  slack        38 of 39 items passed, 58 s
         fail setup/func/slow_1p08V_125C: -0.045373 ns (at least 0),
         u_detector.out_value[1]_reg/Q to g_stage[1].u_stage.out_value[2]_reg/D;
         1 of 8463 endpoints miss, by 0.04537 ns in all

The flow's own timing on the kit's Liberty read -0.225 ns on the same path, with
the capture flop clocked 0.27 ns before the launch flop. The paths that stage 1's
``out_value`` launches had +0.236 ns, and hold into it +0.29 ns at fast. The ECO now
gives stage 1's ``out_value`` registers two more clock buffers on the routed tree,
as it already did for stage 2's ``p_base`` and ``loop_move`` (``flow/ffc_stripe/eco_skew.tcl``,
read by the ECO alone so that the clock tree is not rebuilt for it).

The rtl check, run on the partition's final netlist with release 2.0's
``[[retimed]]`` list, failed::

   FAIL  rtl          2 of 6 items passed, 88 s
         fail registers: 1610 of 4223 registers' next states differ from the RTL
         fail clocks: 2 of 4183 registers' clocks and edges differ from the RTL:
         u_buffer.marker_toggle, u_buffer.overflow_toggle

Release 2.0's RTL passes the same check on its own synthesized netlist, and the
mended RTL fails it on its synthesized netlist as well, so the fault is in the RTL.
The capture's reset state, ``SEEKING``, had the code 01. The kit has no set
flip-flop, so synthesis builds a bit that resets to 1 as an inverted reset flop
with a generated name (``u_buffer.u_capture._401_``). The check paired it with no
RTL register, and the next state of every register behind the capture's writes,
the whole pixel path, then differed. With ``SEEKING`` given the all-zero code the
check passes on the synthesized netlist, and it passes with no ``[[retimed]]`` entry
at all::

   PASS  rtl          7 of 7 items passed, 119 s
         note: not a full proof: 24 of 14030 compare points rest on 20000 random
         cycles (g_stage[1].u_stage.boundary_east_move[11], ...)

Release 2.0's buffer had the same fault. Its read side reset to ``DRAINING`` (01),
and ``u_buffer.state``, ``read_pointer`` and ``remaining`` stood in ``[[retimed]]``
because the check could not pair the inverted state bit, not because synthesis
merged them. The 24 compare points that rest on random cycles are in the stages'
boundary logic and read the same with release 2.0's RTL.

Run fix-2.1
-----------

Run fix-2.1 built commit ``212a2e0`` (``flow/ffc_stripe/eco_skew.tcl`` with stage 1's
``out_value`` registers, and the capture's all-zero reset code) in a new clone at
eight threads, with ``signoff run --record`` at both levels. It started from
run clean-2.1's build folder, and every stage ran again from synthesis, since the
RTL changed. It is not a clean run: the clone's build folder was not empty.

The ECO put two more clock buffers on 12 registers::

   12 registers matching g_stage?1?.u_stage.out_value*_reg clocked through 2 more buffers

On the kit's Liberty the flow's worst setup went from -0.225 ns in run clean-2.1 to
-0.091 ns after the ECO and -0.054 ns after the round, now on the paths that stage
1's ``out_value`` launches into stage 2's ``p_base``. Two buffers moved about 0.3 ns,
more than the 0.236 ns that those paths had, and the two sides of the register
together have only 0.011 ns on that Liberty, so skew alone cannot close both.

The partition's sign-off::

   PASS  slack        39 of 39 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 24 of 14030 compare points rest on 20000 random cycles
   FAIL  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 152.78 ps (at most 150), word[12]_reg/CLK; 1 of 4157 pins over
   SIGNOFF FAIL ffc_stripe (not signed off): 27 passed; failed: clocks

.. list-table:: The partition, release 2.0 (run clean-2.0e) and run fix-2.1
   :header-rows: 1

   * - figure
     - clean-2.0e
     - fix-2.1
   * - setup, sign-off slow
     - +0.183 ns
     - +0.131 ns
   * - hold, sign-off fast
     - +0.069 ns
     - +0.063 ns
   * - power (typical, workload)
     - 57.52 mW
     - 57.64 mW
   * - clock slew (typical)
     - 146.4 ps
     - 152.78 ps at one pin (limit 150)
   * - standard-cell area
     - 631,159 um2
     - 633,367 um2
   * - cells at synthesis
     - 35,065
     - 35,156
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - coverage, lines and branches
     - 99.0%, 98.0%
     - 99.0%, 98.0%
   * - static IR drop
     - 0.082%
     - 0.078%

The partition's ``word[12]_reg`` is the buffer's read register, on a leaf of the core
tree whose clock arrives about 0.1 ns before its neighbours' (0.846 against 0.95 ns
in the shift mode's sink table). That leaf's slew is the one miss.

The top's sign-off on that partition passed every check that had ended when this
record was written, 23 of them, among them slack (setup and hold in both modes at
every corner), clocks, electrical, crossings, equiv, power, IR, routing, bench,
coverage and gatesim. Its rtl, drc, lvs, mutants and faults checks, and with them
levels, goals and record, had not ended, and their verdicts were not read. Our own reports
on the merged build::

   FAIL  setup slack -0.054 ns in core_clk at u_stripe0/g_stage[2].u_stage.p_reserve[10]_reg/D
   core_clk   slow     14024     2.737     3.540     0.803   5.1 / 0.8  FAIL
   FAIL  core_clk flip-flop skew 0.803 ns over 0.8 ns, latest
         u_stripe0/g_stage[2].u_stage.p_reserve[6]_reg/CLK, earliest
         u_stripe1/g_stage[2].u_stage.write_address[3]_reg/CLK

Flat timing reads the kit's Liberty (revision 0.1.4), on which stage 1's ``out_value``
has too little slack on its two sides together, as above. The core skew is 0.803 ns
against 0.8 ns (release 2.0: 0.789 ns), between two of stage 2's registers. The Gray
table passes on all 8 buses (worst spread 0.141 ns, worst delay 0.531 ns at slow),
the lane trees read 1.957 ns and 0.063 ns at worst, and utilization is 52.1%
(633,367 um2 of standard cells). The four-state check, both scan shifts (3 chains
and 4,157 flops in the partition, 14 chains and 17,163 flops at the top), the lane
fault of flat timing and the antenna reading of the merged GDS passed, the last
with no net over 220 and two over the kit's 200.

Three misses stand on the new layout: the partition's clock slew at one pin, flat
setup on the kit's Liberty, and the core skew. All three are within 0.06 ns or
3 ps of their limits and are listed in ``tb/pending``. They need a change to the
partition's clock tree or ECO and a new layout, and the sources then need one
``make signoff`` from an empty build folder. No such run was made here.

The routed top of run fix-2.1 is pictured in ``top_fix21.png``.

ECO runs x22 to x27
-------------------

Each of these runs copied run fix-2.1's build folder and ran the partition's ECO and
round again at eight threads, on fix-2.1's routed partition (``9_route.odb``). Runs
clean-2.1b and x25 later showed that an empty build folder gives that same routed
partition. Figures are the flow's own on the kit's Liberty at slow, after the ECO and
after the round.

.. list-table::
   :header-rows: 1

   * - run
     - change to the ECO
     - after the ECO
     - after the round
   * - x22 (``54f5c94``)
     - a buffer of its own for each register on a branch net of the tree; the long-output
       buffer behind logic gates too; the round's setup margin 0.15 ns
     - -0.197 ns
     - -0.266 ns
   * - x23 (``64d4030``)
     - branch-net buffers; one more clock buffer on stage 1's ``p_base[0]``, stage 2's
       ``p_base[0]`` and ``p_reserve``; long outputs and margin as in fix-2.1
     - -0.156 ns
     - -0.020 ns
   * - x24 (``ed94d1e``)
     - as x23, and stage 2's ``moved[0][39]``, ``[49]`` and ``[50]``
     - -0.061 ns
     - -0.004 ns
   * - x25 (``67d8715``)
     - as x24, and one buffer more on each of x24's 16 endpoints under +0.12 ns
     - -0.012 ns
     - +0.040 ns

Run x22 put 194 buffers behind long outputs, 163 of them behind logic gates. Behind
a strong gate such a buffer costs more than it saves: stage 2's ``_14712_``
(``inv_16``) took 0.077 ns in fix-2.1, and 0.058 ns plus 0.170 ns in its new ``buf_8``
in x22. The round at a margin of 0.15 ns
resized 48 cells and swapped 94 pins, whose new routes lost more than repair had
read on its estimates. Both changes were taken back. The ECO's own repair reads no
extraction (``EST-0027``, wire-load models), so the round does the repair that
counts, and the routing of stage 1's long ``out_value`` nets into stage 2 moves its
endpoints by up to 0.1 ns from one run to the next. A second round on x24's first
one went from -0.004 to -0.028 ns and was not kept.

Every x25 endpoint of the partition under +0.12 ns is a stage 2 register that
stage 1's ``out_value`` feeds, and the paths that those registers launch have 0.18
to 7 ns on the same Liberty, so the ECO moves the margin there with clock buffers.
The twelve registers that the tree builder had hung on branch nets, among them the
five earliest flip-flops and ``word[12]_reg``, take a ``sg13g2_buf_4`` each. On x25
the partition's worst clock-pin slew at typical read 79.6 ps (152.78 ps in fix-2.1)
and its flip-flops spanned 0.677 ns of the core clock (0.668 ns in fix-2.1).

At the top, x23 (whose ECO padded stripes 0 and 1 with one buffer each) read a core
skew of 0.659 ns on the flow's extraction, with the partitions' clock entries
0.026 ns apart. On x25 the ECO read the four partition pins 0.102 ns apart and padded
stripe 0 alone, and the entries ended 0.121 ns apart (core skew 0.814 ns). The ECO
balances the pins before it routes every net again, and that route moves them by up
to 0.04 ns. Run x26 took no pad (0.135 ns apart, skew 0.813 ns). Run x27 balanced
the pins in the round instead, on the ECO's extraction: it read them 0.120 ns apart,
padded stripe 1, and the entries ended 0.041 ns apart (core skew 0.736 ns, top setup
+0.374 ns and hold +0.051 ns on the flow's reading). Runs x26 and x27 ran the top's
ECO and round by hand on x25's build and are not layouts of any commit.

Run clean-2.1b
--------------

Run clean-2.1b was ``make signoff THREADS=8`` of commit ``67d8715`` in a new clone
with an empty build folder and an empty HOME. Its partition reached the same
ECO and round figures as run x25 (-0.012 and +0.040 ns on the kit's Liberty), and
its top's ECO log equals x25's line for line. The partition's sign-off then failed
on two files that no flow step reads::

   FAIL  clocks       16 of 17 items passed
         fail pending/slew*: nothing fails under the pending row ffc_stripe:clocks:slew*: remove the row

``tb/pending`` lost that row, and ``runs/signoff.csv`` took the top's figures that
x25 had recorded with ``signoff run --record --only`` (commit ``2b6fe2e``). The clone
moved to that commit, the top's flow was held after its round while the partition's
sign-off ran again, and that run failed its record check alone::

   FAIL  record       13 of 15 items passed
         fail excepted_endpoints: 1150, recorded as 1084 (within 0.02)
         fail wire_length_um: 2.4401e+06, recorded as 2.3839e+06 (within 4.77e+04)

Its figures line went into ``runs/signoff.csv`` (commit ``9e791b4``). The run was
stopped during the top's sign-off, the clone moved to ``9e791b4``, and ``make
signoff THREADS=8`` ran again on the same build. It rebuilt nothing, since no input
of a flow stage had changed, and ran every step::

   SIGNOFF PASS ffc_stripe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS mahogany_ffc: 31 passed; not applicable: lock, frozen, rebuilt
   core_clk      func   slow        0.040      0.247  u_stripe0/g_stage[2].u_stage.moved[0][49]_reg/D / ...
   core_clk   slow     14024     2.857     3.671     0.814   5.1 / 0.8  FAIL
   core_clk   slow   trunk          0.121     0.100  over     spread of the partitions' clock entries
   ==== clock-tree-report FAILED

``lock`` reads N/A because the clone has no lock folder beside it. ``signoff run
--release`` ran on the same build at both levels, each into its own ``--out``::

   SIGNOFF PASS ffc_stripe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS mahogany_ffc: 31 passed; not applicable: lock, frozen, rebuilt

``make handoff SIGNED_OFF=DIR`` wrote the hand-off views from the build in another
clone of ``9e791b4`` and passed its pin check (264 signal pins in the LEF, the
netlist, the three Liberty views and the six SDC files). The column-driver outputs
read +0.868 ns of setup at slow and +0.078 ns of hold at fast with the hand-off
SDC.

The one miss is the core clock's skew, 0.814 ns against 0.8 ns: the partitions'
flip-flops span 0.677 ns, within their 0.70 ns share, and their clock entries
0.121 ns, over the trunk's 0.10 ns. The ECO padded stripe 0 with one buffer on
arrivals read before its full route, which then moved the pins (run x27 above).
Everything else that ``make signoff`` runs passed. The flow's power report of the
partition gives 46.92 mW after the tree and 48.08 mW routed (typical, workload
activity of the synthesized netlist, SRAMs at 12.40 mW), and the top's own cells
4.03 mW after the tree and 4.21 mW routed. The run ended with ``13 passed, 1
failed``, the one failure being ``clock-tree-report``.

The routed top of run clean-2.1b is pictured in ``top_clean21b.png``.

Lane reset minimum (D-4)
------------------------

With the mended RTL, a lane reset of 100 to 125 ns between fields still lost the
next field when the reset lane took word 0 on its first accepting edge and the
other lanes presented it within eight words. The deskew flushes all four buffers
when it finds the reset, and in the three other partitions that flush is the
request and acknowledge handshake: their captures sit in ``STOPPED`` from about
90 ns to about 205 ns after the fall. The reset lane, free of the handshake, takes
its start about 140 to 175 ns after the fall and holds it alone until its buffer
overflows.

The handshake is not shortened. The deskew finds the reset only four core cycles
after the fall, and a start that the other lanes present eight words ahead of the
reset lane can come before that, so no flush of any length helps a 100 ns reset.
The minimum low time of a lane reset that falls while the core runs is now 400 ns
(the specification derives 392.1 ns from 11 core and 10 lane cycles of handshake
with every synchronizer late). A lane reset that falls while ``core_rst_n`` is low
starts no flush and keeps 100 ns. The RTL is unchanged, so the layout is not
affected.

The top's bench gains ``reset_lane_minimum_start`` in the run with ``skew``,
``skew_mirrored`` and ``reset_lane_field_start``. Each lane in turn is reset for
the minimum and takes word 0 on the third lane edge after the rise, and the other
lanes capture word 0 at five placements within eight words of it, the bench
checking each capture edge and that all four lanes lie within eight words. The
bench's other lane-reset pulses of the minimum length (``pulse_lane_reset``,
``minimum_lane_reset``) now last 400 ns. A scratch Verilator build of commit
``4c21f61`` (at ``-O0``) gave:

.. list-table::
   :header-rows: 1

   * - ``LANE_RESET_NS``
     - ``reset_lane_minimum_start``
   * - 100 ns (the former minimum)
     - 16 of 20 fields lost, every placement but the one with the other lanes 2 to
       8 words late, for example ``lane 0 reset of 100 ns, word 0 on lane edge 3
       after the rise, lanes 1 2 3 at -8 -8 -8 words from it: field latency_short
       not taken, no line on the bus``
   * - 400 ns
     - ``0 errors, 21 fields checked``, BENCH PASS

Every other run of the top's bench passed in the same build. Three runs keep the
shorter lane resets of the defect reports that they reproduce: the 100 ns and
392 ns cases of ``reset_lane_field_start``, and the 120 ns and 200 ns resets of
``cut_field_count`` and ``cut_first_release``. Their checks do not depend on the
other lanes' flush, and they pass. The partition's bench keeps 100 ns, since a
partition alone runs no flush that another lane's reset starts.

Run x28
-------

Run x28 was ``make -k signoff THREADS=8`` of commit ``513aa24`` in a new clone, on a
copy of run clean-2.1b's build. The round, whose script had changed, was the one
stage that ran again. The partition's round gave the same database, so nothing
after it was rebuilt, and the top's round read its partitions' clock pins on the
ECO's extraction and padded stripe 1::

   partition clock pins 0.120 ns apart, 0.067 ns with 1 buffers
   u_stripe0/core_clk at 1.112 ns, 0 buffers
   u_stripe1/core_clk at 0.992 ns, 1 buffers

Both levels gave SIGNOFF PASS, with the record check passing on the committed
figures, and the own clock-tree report read the core clock's skew at 0.736 ns
(slow) and 0.317 ns (fast). The run was stopped when it reached the flow's power
reports. The top's function checks (``--only design,bench,coverage,mutants,
gatesim,faults``) then ran on the same build with the sources of ``7659616``, which
add ``reset_lane_minimum_start``, and passed. The ``clock-tree-report`` row left
``tb/pending`` on that result.

Run clean-2.1c
--------------

Run clean-2.1c was ``make signoff THREADS=8`` of commit ``7659616`` in a new clone
with an empty build folder and an empty HOME, with no hold and no move between
commits. The layout equals run x28's, figure for figure::

   SIGNOFF PASS ffc_stripe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS mahogany_ffc: 31 passed; not applicable: lock, frozen, rebuilt
   core_clk      func   slow        0.040      0.247  u_stripe0/g_stage[2].u_stage.moved[0][49]_reg/D / ...
   core_clk   slow     14024     2.950     3.686     0.736   5.1 / 0.8  pass
   core_clk   slow   partition      0.677     0.700  within   largest span of one partition's flops
   core_clk   slow   trunk          0.041     0.100  within   spread of the partitions' clock entries

``lock`` reads N/A because the clone has no lock folder beside it. ``signoff run
--release`` ran on the same build at both levels, each into its own ``--out``,
beside the run's later steps. ``make handoff SIGNED_OFF=DIR`` wrote the hand-off
views from the build in another clone of ``7659616`` and passed its pin check::

   pin check of mahogany_ffc: 11 views, 264 ports, 0 differences
   col       slow            1.033          1.195          0.898          0.982
   col       fast            2.958          0.156          2.901          0.065

The hand-off LEF gives every pin where clean-2.1b's gave it, and the mean arrivals
behind the hand-off SDC are unchanged (3.142, 1.942 and 1.296 ns on 368 registers).

.. list-table::
   :header-rows: 1

   * - figure
     - run clean-2.1b
     - run clean-2.1c
   * - top setup and hold, sign-off
     - +0.625 ns, +0.081 ns
     - +0.619 ns, +0.081 ns
   * - flat setup and hold (kit Liberty)
     - +0.040 ns, +0.065 ns
     - +0.040 ns, +0.062 ns
   * - core skew, slow and fast
     - 0.814 ns, 0.338 ns
     - 0.736 ns, 0.317 ns
   * - partitions' clock entries, slow
     - 0.121 ns apart
     - 0.041 ns apart
   * - top cells placed
     - 4,024
     - 4,025
   * - top coverage, lines and branches
     - 99.7%, 98.4%
     - 99.5%, 98.1%
   * - ``col_*`` hand-off setup at slow, hold at fast
     - +0.868 ns, +0.078 ns
     - +0.898 ns, +0.065 ns

The partition is clean-2.1b's, figure for figure. The top's coverage fell because
its lane-reset pulses of the minimum length now last 400 ns, and no run reaches the
buffer's second flush from ``RELEASING`` any more (``ffc_elastic_buffer.sv``, lines
237 and 238). The flow's power report of the partition gives 46.92 mW after the tree
and 48.08 mW routed (typical, workload activity of the synthesized netlist), and the
top's own cells 4.03 mW after the tree and 4.21 mW routed. The run started at
02:19:51 and ended at 05:30:25 with ``14 passed, 0 failed``, at eight threads and
with the two ``--release`` runs (four threads each) and the hand-off beside it.
The routed top is pictured in ``top_release21.png``, made after the run with
``flow/image.tcl`` on its ``final.odb``.
