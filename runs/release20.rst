Release 2.0 candidate (runs stripe-p2, top-p2 and clean-2.0)
=============================================================

Commit ``a4e550f`` holds release 2.0's sources: release 1.1's function, clock
trees sized to their loads, the derived outline, the ECO's buffers on long
register outputs and the round's reroute of one net. Its partition was built by
hand at eight threads from synthesis through the round (runs stripe-p and
stripe-p2), and the top on its views by ``make`` (run top-p2). The whole of
sign-off then passed at both levels (``runs/power.rst``). These builds are
byte-identical in their partition's DEF to what ``make signoff`` at eight threads
builds from the same files (compared on run clean-2.0's partition, and earlier on
stripe-p against the first attempt at a clean run). They are previews, and release
2.0 is not signed off until run clean-2.0 ends.

.. figure:: top_p2.png

   Routed top of run top-p2, the four partitions under the north strip on the
   derived die (``make build/mahogany_ffc/final.png``). Run clean-2.0 built the
   same layout.

Release 2.0 against release 1.1
-------------------------------

Release 1.1's figures are run clean-1.1's (``runs/release11.rst``), its top being
the ECO's build. Sign-off's figures are at its own corners and Liberty, flat timing
and the clock-tree report read the kit's Liberty on sign-off's extractions, and the
hand-off slacks come from ``make handoff`` on top-p2.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 2.0 candidate
   * - block power, sign-off, typical, workload
     - 280.80 mW
     - 234.86 mW (goal at most 238.7)
   * - partition power (macros, clock network, flip-flops, logic)
     - 68.49 mW (21.91, 20.32, 18.57, 7.69)
     - 57.52 mW (21.91, 9.54, 18.42, 7.65), goal at most 58.2
   * - top's own cells (clock network, flip-flops, logic)
     - 6.85 mW (4.11, 2.24, 0.50)
     - 4.79 mW (2.10, 2.24, 0.45)
   * - partition clock cells
     - 1,334 cells, 50,451 um2: 1,011 ``buf_16``, 3 ``buf_8``, 52 ``buf_2``,
       32 gates, 236 dummy loads
     - 1,090 cells, 24,293 um2: 161 ``buf_16``, 357 ``buf_8``, 493 ``buf_4``,
       47 ``buf_2``, 32 gates, no dummy loads
   * - top clock cells
     - 343 cells, 8,773 um2 (release 1.0's build)
     - 155 cells, 4,124 um2: 49 ``buf_16``, 40 ``buf_8``, 66 ``buf_4``
   * - partition standard-cell area and utilization
     - 657,156 um2, 51.9%
     - 631,159 um2, 51.9%
   * - top standard-cell area
     - 75,479 um2
     - 69,078 um2
   * - outline, partition and top
     - 1012.32 x 1746.36 um, 4154.88 x 1890.00 um
     - 997.92 x 1719.90 um, 4097.28 x 1863.54 um (2.199:1)
   * - setup, sign-off slow: partition, top
     - +0.198 ns, +0.219 ns
     - +0.183 ns, +0.395 ns
   * - hold, sign-off fast: partition, top
     - +0.035 ns, +0.055 ns
     - +0.069 ns, +0.065 ns
   * - flat timing across both levels, setup and hold
     - +0.056 ns, +0.031 ns
     - +0.034 ns, +0.043 ns
   * - core insertion and skew, slow
     - 3.584 ns, 0.606 ns
     - 3.475 ns, 0.785 ns (partition span 0.682, trunk 0.085)
   * - core skew, fast
     - 0.294 ns
     - 0.324 ns
   * - lane insertion and skew, worst, slow
     - 2.159 ns, 0.109 ns
     - 2.194 ns, 0.139 ns
   * - partition clock slew, typical
     - 70 ps
     - 146 ps (limit 150)
   * - Gray buses, worst spread and delay, slow and fast
     - 0.089 and 0.437 ns, 0.038 and 0.185 ns
     - 0.094 and 0.453 ns, 0.040 and 0.190 ns
   * - ``col_*`` in the hand-off view: setup at slow, hold at fast
     - +0.026 ns, +0.091 ns
     - +0.839 ns, +0.078 ns
   * - latency, throughput, lane skew in the bench
     - 1575.6 cycles, 460 Mpixel/s, 8.02 words (widest 8.94)
     - 1575.6 cycles, 460 Mpixel/s, 8.02 words (widest 8.94)
   * - mutants, all and control (partition, top)
     - 27 of 30 and 18 of 20, both levels
     - 27 of 30 and 18 of 20, both levels
   * - coverage, lines and branches (partition, top)
     - 99.0% and 98.0%, 99.5% and 98.6%
     - 99.0% and 98.0%, 99.5% and 98.6%
   * - static IR drop, partition and top
     - 0.087%, 0.131%
     - 0.082%, 0.060%
   * - hand-off pin check
     - 11 views, 264 ports, 0 differences
     - 11 views, 264 ports, 0 differences

The clock network carries the saving: 10.8 mW in each partition and 2.0 mW at the
top. The flip-flops and the SRAMs are unchanged, since gating stays off. The
partition's span grew from 0.523 to 0.682 ns with the slower tree levels and the
useful skew that stage 2 still needs, which takes the core skew to 0.785 ns of its
0.8 ns. The partition's clock slew of 146 ps stands close to its limit of 150 ps.
Flat timing, on the kit's slower Liberty, keeps +0.034 ns on stage 1's
``out_value`` loop.

Of the partition's 161 ``sg13g2_buf_16`` on clock nets, 140 drive the elastic
buffer's 32 gated entry clocks on the lane clock, where the tree builder took the
largest size, and were left as they are. The lane clock toggles each entry's tree
only when that entry is written.

Run clean-2.0
-------------

Run clean-2.0 is one ``make signoff THREADS=8`` of ``a4e550f`` in a new clone with
an empty build folder and an empty HOME, started at 09:36 UTC. Its partition's
``final.def`` is byte-identical to stripe-p2's, and every sign-off figure of both
levels equals the previews'.

.. list-table:: Steps (UTC)
   :header-rows: 1

   * - step
     - end
     - result
   * - partition, synthesis to GDS
     - 10:27
     -
   * - ``signoff-ffc_stripe``
     - 10:43
     - SIGNOFF PASS ffc_stripe, 29 passed (lock N/A outside the repository's folder)
   * - top, synthesis to GDS
     - 10:54
     -
   * - ``signoff-mahogany_ffc``
     - 11:28
     - SIGNOFF PASS mahogany_ffc, 31 passed: 234.86 mW, +0.395 / +0.065 ns
   * - ``flat-timing``, ``flat-timing-lane-fault``, ``clock-tree-report``,
       ``gray-table``, ``utilization``, ``fourstate``, ``scan-shift-ffc_stripe``,
       ``scan-shift-mahogany_ffc`` (14 chains, 17,187 flip-flops)
     - 11:38
     - passed
   * - ``power-ffc_stripe``
     - 11:42
     - passed
   * - ``power-mahogany_ffc``
     - not reached
     - the top's activity bench was still building when the run was stopped at the
       end of the working session, so the run did not end (11 of 12 steps passed)

With the run's build linked as ``build/``, ``signoff run --release`` of the
partition from the repository's folder gave SIGNOFF PASS ffc_stripe, 30 passed,
lock included. It notes that the kit's extra DRC rules were not run (a release of
over 10,000 cells). ``make handoff`` in the run's clone, run while the top was
being signed off, wrote every view, and its pin check passed (11 views, 264 ports,
0 differences). The top's ``--release`` run had passed every check that had ended (lock, slack,
LVS, DRC, power, IR drop, coverage and the bench's 20 items among them) when it was
stopped with the session, before its mutants, gate-level simulation and faults
ended.

The flow's power reports (``make power-LEVEL``) ran on the previews' build, which
is the same layout, four threads:

.. list-table::
   :header-rows: 1

   * - group, flow report at typical
     - partition after the tree
     - partition routed
     - top's own cells, routed
   * - SRAM macros (kit Liberty)
     - 12.40 mW
     - 12.40 mW
     -
   * - clock network
     - 9.48 mW
     - 9.70 mW
     - 2.13 mW
   * - flip-flops
     - 17.33 mW
     - 17.32 mW
     - 1.81 mW
   * - logic
     - 7.71 mW
     - 8.38 mW
     - 0.24 mW
   * - total
     - 46.92 mW
     - 47.80 mW
     - 4.17 mW

Release 2.0 is not declared: its ``make signoff`` must run to its end at one commit
first. The sources to build are unchanged since ``a4e550f`` (later commits change
documents and run records only).
