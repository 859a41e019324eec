make signoff at commit 7fa6414
==============================

Runs stripe-release and top-release are one ``make signoff`` in a new clone of
commit ``7fa6414``, with an empty build folder, 8 threads, an empty ``HOME`` and
nothing else run into the build between its start and its end. It rebuilt both
levels from synthesis to GDS, the ECO and the top's ECO round included, ran
``signoff run`` on the partition and then on the top, and then our own reports.
The design is signed off by this run.

.. list-table:: Times
   :header-rows: 1

   * - step
     - start
     - end
   * - partition, synthesis to GDS
     - 04:00
     - 04:58
   * - partition sign-off
     - 04:58
     - 05:17
   * - top, synthesis to GDS with the partition's views
     - 05:17
     - 05:37
   * - top sign-off
     - 05:37
     - 05:51
   * - own reports
     - 05:51
     - 05:59

The layouts are the same as runs stripe-ecoskew2 and top-round, built by stage
scripts from the same files: every flow figure below and every sign-off figure
equal theirs, so the pictures ``stripe_ecoskew2.png`` and ``top_round.png`` show
these layouts too.

Flow
----

.. list-table:: core_clk in the flow, kit's Liberty (ns)
   :header-rows: 1

   * - stage
     - partition setup
     - top setup
     - top hold
   * - clock tree
     - +0.067
     - not recorded
     - not recorded
   * - global route, after repair
     - -0.584
     - +0.337
     - -0.539
   * - ECO, before repair
     - -0.346
     - +0.178
     - -0.546
   * - ECO, after repair and routing
     - +0.056
     - -0.118
     - -0.080
   * - ECO round (top only)
     - 
     - +0.208
     - +0.053

Global route had no overflow at either level, and detailed routing ended with no
router violations after the ECO and after the round.

Sign-off
--------

The run's last lines::

   PASS  record       15 of 15 items passed, 0 s
   figures: synth_cells=35065 die_area_um2=1.7679e+06 core_area_um2=1.7193e+06 cell_area_um2=6.5716e+05
     wire_length_um=2.4356e+06 power_mw=68.488 period_ns=8.695 setup_slack_ns=0.19761 hold_slack_ns=0.03487
     timed_endpoints=17734 exceptions=25 excepted_endpoints=1090 max_delays_ns=109.72
   SIGNOFF PASS ffc_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   ==== signoff-ffc_stripe passed
   ...
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mahogany_ffc: 32 passed; not applicable: frozen, rebuilt
   ==== signoff-mahogany_ffc passed
   ==== flat-timing passed
   ==== clock-tree-report passed
   ==== gray-table passed
   PASS  utilization 51.9% within 51.5% to 52.5%
   ==== utilization passed
   FOURSTATE PASS: control outputs known from 100.0 to 20000.0 ns, STATUS read known
   ==== fourstate passed
   ==== scan-shift-ffc_stripe passed
   SCAN SHIFT PASS: 14 chains, 17176 flops
   ==== scan-shift-mahogany_ffc passed
   9 passed, 0 failed

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup at slow (sign-off)
     - +0.198 ns
     - +0.208 ns
   * - hold at fast (sign-off)
     - +0.035 ns
     - +0.055 ns
   * - power, typical, workload run
     - 68.49 mW
     - 280.70 mW with the four partitions
   * - standard-cell area
     - 657,156 um2, 51.9% of the core less SRAMs
     - 73,721 um2
   * - flat setup at slow, hold at fast (``make flat-timing``)
     - 
     - +0.056 ns, +0.031 ns
   * - core insertion and skew, slow (``make clock-tree-report``)
     - 
     - 3.565 ns, 0.607 ns (partition 0.523, trunk 0.084, top registers 0.000)
   * - core insertion and skew, fast
     - 
     - 1.576 ns, 0.294 ns
   * - lane insertion and skew, slow
     - 
     - worst 2.159 ns and 0.109 ns
   * - Gray buses, worst spread and delay
     - 
     - 0.089 and 0.437 ns at slow, 0.038 and 0.185 ns at fast (``doc/gray_table.rst``)

Release runs
------------

``signoff run signoff/NAME.toml --release`` ran on this build at both levels, each
into its own ``--out`` folder, after ``make signoff`` had ended::

   SIGNOFF PASS ffc_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mahogany_ffc: 32 passed; not applicable: frozen, rebuilt

The partition's run notes that the kit's extra DRC rules were not run, because the
release holds over 10,000 cells. The partition's mutants count its own bench alone
(27 of 30, 18 of 20 in control logic), and the top's its main bench (26 of 30, 18 of
20). ``make handoff`` then built every view from this build, and its pin check
passed (11 views, 264 ports, 0 differences).
