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
