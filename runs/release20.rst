Release 2.0 (runs stripe-p2, top-p2, clean-2.0, top-d8, clean-2.0d and clean-2.0e)
===================================================================================

Release 2.0 is release 1.1's function with clock trees sized to their loads, the
derived outline, the ECO's buffers on long register outputs, the round's reroute of
one net, and a diode beside every gate that a partition drives at the top. Its
design is at commit ``80eae51`` and its sources at ``72ad317``, which mends the path
handling of the antenna script. Run clean-2.0e is one ``make signoff`` of
``a5b3cbb``, whose sources equal ``72ad317``'s, from an empty build folder. Both
levels passed sign-off and ``--release``, and every own step passed.

The partition was first built by hand at eight threads (runs stripe-p and
stripe-p2), and the top on its views by ``make`` (run top-p2). Run clean-2.0 then
built commit ``a4e550f`` from an empty folder and passed both sign-offs, but it was
stopped in its last step. A stricter reading of the top's GDS then found ten nets
over the kit's antenna ratio, which sign-off cannot see (``runs/antenna.rst``). The
top was built again with the diodes (run top-d8) and signed off in preview. Run
clean-2.0d built the fixed commit, and only the new antenna step failed, on a fault
of its script. Run clean-2.0e built the mended sources.

.. figure:: top_release20.png

   Routed top of run clean-2.0e, the four partitions under the north strip on the
   derived die (``build/mahogany_ffc/final.png``).

Release 2.0 against release 1.1
-------------------------------

Release 1.1's figures are run clean-1.1's (``runs/release11.rst``), its top being
the ECO's build, and release 2.0's are run clean-2.0e's. Sign-off's figures are at
its own corners and Liberty, flat timing and the clock-tree report read the kit's
Liberty on sign-off's extractions, and the hand-off slacks come from ``make
handoff`` on the run's build.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 2.0
   * - block power, sign-off, typical, workload
     - 280.80 mW
     - 234.85 mW (goal at most 238.7)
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
     - 70,157 um2 (267 partition output diodes among them)
   * - outline, partition and top
     - 1012.32 x 1746.36 um, 4154.88 x 1890.00 um
     - 997.92 x 1719.90 um, 4097.28 x 1863.54 um (2.199:1)
   * - setup, sign-off slow: partition, top
     - +0.198 ns, +0.219 ns
     - +0.183 ns, +0.325 ns
   * - hold, sign-off fast: partition, top
     - +0.035 ns, +0.055 ns
     - +0.069 ns, +0.063 ns
   * - flat timing across both levels, setup and hold
     - +0.056 ns, +0.031 ns
     - +0.034 ns, +0.052 ns
   * - core insertion and skew, slow
     - 3.584 ns, 0.606 ns
     - 3.479 ns, 0.789 ns (partition span 0.682, trunk 0.089)
   * - core skew, fast
     - 0.294 ns
     - 0.326 ns
   * - lane insertion and skew, worst, slow
     - 2.159 ns, 0.109 ns
     - 2.156 ns, 0.139 ns
   * - partition clock slew, typical
     - 70 ps
     - 146 ps (limit 150)
   * - Gray buses, worst spread and delay, slow and fast
     - 0.089 and 0.437 ns, 0.038 and 0.185 ns
     - 0.094 and 0.453 ns, 0.040 and 0.190 ns
   * - ``col_*`` in the hand-off view: setup at slow, hold at fast
     - +0.026 ns, +0.091 ns
     - +0.869 ns, +0.077 ns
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
useful skew that stage 2 still needs, which takes the core skew to 0.789 ns of its
0.8 ns. The partition's clock slew of 146 ps stands close to its limit of 150 ps.
Flat timing, on the kit's slower Liberty, keeps +0.034 ns on stage 1's
``out_value`` loop.

Of the partition's 161 ``sg13g2_buf_16`` on clock nets, 140 drive the elastic
buffer's 32 gated entry clocks on the lane clock, where the tree builder took the
largest size, and were left as they are. The lane clock toggles each entry's tree
only when that entry is written.

Run clean-2.0e
--------------

Run clean-2.0e is one ``make signoff THREADS=8`` of ``a5b3cbb`` in a new clone with
an empty build folder and an empty HOME, started at 18:28 UTC and not held or moved
between commits. The commits after ``72ad317`` change documents only. Its
partition's and top's ``final.def`` are byte-identical to run clean-2.0d's, and so
are the flat timing, clock-tree, Gray, utilization and antenna reports.

.. list-table:: Steps (UTC)
   :header-rows: 1

   * - step
     - end
     - result
   * - partition, synthesis to GDS
     - 19:16
     -
   * - ``signoff-ffc_stripe``
     - 19:33
     - SIGNOFF PASS ffc_stripe, 29 passed (lock N/A outside the repository's folder)
   * - top, synthesis to GDS
     - 19:44
     - 270 partition output diodes (267 at global route, 3 in the ECO), as in run clean-2.0d
   * - ``signoff-mahogany_ffc``
     - 20:16
     - SIGNOFF PASS mahogany_ffc, 31 passed: 234.85 mW, +0.325 / +0.063 ns, ``record`` 19 of 19
   * - ``flat-timing``, ``flat-timing-lane-fault``, ``clock-tree-report``,
       ``gray-table``, ``utilization``, ``fourstate``, ``scan-shift-ffc_stripe``,
       ``scan-shift-mahogany_ffc``
     - 20:23
     - passed: flat +0.034 / +0.052 ns, core skew 0.789 ns, 14 chains and 17,187 flip-flops at the top
   * - ``antenna-gds``, ``antenna-gds-fault``
     - 20:34
     - passed: no net over 220, one partition net at 200.4 stands; the Metal1 plate is rejected
   * - ``power-ffc_stripe``
     - 20:39
     - passed: 46.92 mW after the tree, 47.80 mW routed
   * - ``power-mahogany_ffc``
     - 21:18
     - passed: the top's own cells 4.01 mW after the tree, 4.17 mW routed

The run ended with ``14 passed, 0 failed`` and exit status 0, 2 h 50 min after it started.

.. code-block:: text

   PASS  antenna-gds: no net over a ratio of 220 in mahogany_ffc, 1 over the kit's 200
   fault antenna_plate rejected: FAIL  antenna-gds: 1 nets over a ratio of 220 in plate

With the run's build linked as ``build/``, ``signoff run --release -j 4`` ran at
both levels from the repository's folder, each into its own ``--out``, while the
run went on:

.. code-block:: text

   SIGNOFF PASS ffc_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mahogany_ffc: 32 passed; not applicable: frozen, rebuilt

Both ``report.json`` files have ``release`` set and nothing in ``not_run``, and both
ran signoff 1.6d. Their notes say that DRC did not check density, that the kit's
extra DRC rules were not run in the partition, as for any release of over 10,000
cells, and that the top's antenna check could not judge the partitions' inputs for
want of ``ANTENNAGATEAREA`` in their LEF (``runs/antenna.rst``). ``make handoff``
in the run's clone then wrote every view and checked their pins::

   pin check of mahogany_ffc: 11 views, 264 ports, 0 differences

The column-driver outputs keep +0.869 ns of setup at slow and +0.077 ns of hold at
fast in the hand-off Liberty (+0.999 ns and +0.178 ns in the source timing), as in
run clean-2.0d. ``build/mahogany_ffc/final.png`` of the run is byte-identical to
``top_release20.png``.

Run clean-2.0d
--------------

Run clean-2.0d is one ``make signoff THREADS=8`` of ``80eae51`` in a new clone
with an empty build folder and an empty HOME, started at 14:24 UTC and not held or
moved between commits. Its partition's ``final.def`` is byte-identical to run
clean-2.0's, and its top's to run top-d8's, so every sign-off figure equals the
previews' and the ``record`` check compares them with ``runs/signoff.csv``.

.. list-table:: Steps (UTC)
   :header-rows: 1

   * - step
     - end
     - result
   * - partition, synthesis to GDS
     - 15:22
     -
   * - ``signoff-ffc_stripe``
     - 15:39
     - SIGNOFF PASS ffc_stripe, 29 passed (lock N/A outside the repository's folder)
   * - top, synthesis to GDS
     - 15:50
     - 267 partition output diodes at global route, 3 in the ECO
   * - ``signoff-mahogany_ffc``
     - 16:22
     - SIGNOFF PASS mahogany_ffc, 31 passed: 234.85 mW, +0.325 / +0.063 ns, ``record`` 19 of 19
   * - ``flat-timing``, ``flat-timing-lane-fault``, ``clock-tree-report``,
       ``gray-table``, ``utilization``, ``fourstate``, ``scan-shift-ffc_stripe``,
       ``scan-shift-mahogany_ffc``
     - 16:30
     - passed: flat +0.034 / +0.052 ns, core skew 0.789 ns, 14 chains and 17,187 flip-flops at the top
   * - ``antenna-gds``, ``antenna-gds-fault``
     - 16:43
     - failed: the script passed KLayout a report path relative to the project, which KLayout takes from the GDS's folder, so no report was written (``ERROR klayout stopped with status 0``), and the fault test stopped the same way without its message
   * - ``power-ffc_stripe``
     - 16:49
     - passed: 46.92 mW after the tree, 47.80 mW routed
   * - ``power-mahogany_ffc``
     - 17:28
     - passed: the top's own cells 4.01 mW after the tree, 4.17 mW routed

The run ended with ``12 passed, 2 failed``.

With the run's build linked as ``build/``, ``signoff run --release -j 4`` ran at
both levels from the repository's folder, each into its own ``--out``:

.. code-block:: text

   SIGNOFF PASS ffc_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mahogany_ffc: 32 passed; not applicable: frozen, rebuilt

Both ``report.json`` files have ``release`` set and nothing in ``not_run``. The
partition's run notes that the kit's extra DRC rules were not run, as for any
release of over 10,000 cells. ``make handoff`` in the run's clone wrote every view
and checked their pins::

   pin check of mahogany_ffc: 11 views, 264 ports, 0 differences

The column-driver outputs keep +0.869 ns of setup at slow and +0.077 ns of hold at
fast in the hand-off Liberty (+0.999 ns and +0.178 ns in the source timing).

Commit ``72ad317`` makes the script's paths absolute. On run clean-2.0d's build,
``make antenna-gds antenna-gds-fault REPORTS=build/reports-fixed`` then passed::

   ffc_stripe       Ant.b_Metal3           5     200.4      2  stands   (643.57, 983.49)

   PASS  antenna-gds: no net over a ratio of 220 in mahogany_ffc, 1 over the kit's 200
   fault antenna_plate rejected: FAIL  antenna-gds: 1 nets over a ratio of 220 in plate

Both steps then passed inside run clean-2.0e.

Run clean-2.0
-------------

Run clean-2.0 was one ``make signoff THREADS=8`` of ``a4e550f``, before the
partition output diodes, in a new clone with an empty build folder, started at
09:36 UTC. Both levels passed sign-off (29 and 31 checks, 234.86 mW), and every own
report passed, until the run was stopped at the end of the working session while
the top's activity bench for ``power-mahogany_ffc`` was building. ``signoff run
--release`` of its partition passed with 30 checks. The top's ``--release`` run was
stopped with the session, before its mutants and faults had ended. A second run,
of ``60556fa`` (the same sources), was stopped after its partition's sign-off, when
the antenna finding changed the top.

The flow's power reports (``make power-LEVEL``) on the previews' build of
``a4e550f``, four threads, before the diodes:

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
