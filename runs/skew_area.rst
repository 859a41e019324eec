Core skew across the hierarchy and partition utilization
========================================================

Runs stripe-clean and top-clean passed sign-off at both levels but missed two of
our own reports: the core clock's flip-flop skew across the hierarchy (1.058 ns at
slow against 0.8 ns) and the partition's utilization (54.2% against 52%). The
runs below work both at their cause. Setup figures marked "kit" are the flow's
own, with the kit's cell Liberty (revision 0.1.4) on our extraction scaled as
sign-off scales it. Sign-off reads revision 0.1.3.

Partition area by class
-----------------------

``scripts/area_classes.py`` sorts the routed partition's standard cells by the
names that each tool gives them::

   class                   cells        um2   share      (stripe-clean)
   scan flip-flops          4163     265111   38.6%
   logic                   31221     286027   41.6%
   clock tree               1052      38705    5.6%
   hold buffers              212       3462    0.5%
   port buffers              146       1227    0.2%
   repair buffers           4838      58068    8.5%
   ties                     4589      33305    4.8%
   antenna diodes            160        871    0.1%
   total                   46381     686776

   of which upsizing of flip-flops and logic above their smallest size: 15404 um2

The database of run stripe-bands, on which the outline was derived, is not kept,
so only its total can be compared: 656,856 um\ :sup:`2`, 29,920 um\ :sup:`2`
less than stripe-clean. That difference cannot be split by class. Since run
stripe-eco the flow's SDC holds nets to 0.2 pF and 1.25 ns, tighter than
sign-off, and the ECO sizes up drivers over those limits, so part of the repair
buffers and of the upsizing is the flow's own margin. That buffering stays,
because sign-off read 399 fF on nets that the flow had estimated within limits.

The largest class that serves no function is the ties. ``repair_tie_fanout``
gives every tied pin its own cell, and 3,968 ``sg13g2_tiehi`` cells tie the reset
pins of flip-flops that have no reset, 28,800 um\ :sup:`2` or 4.2% of the cells.
Merging the ties of one kind in each 50 um square, at most 16 pins a cell, leaves
about 450 and recovers about 29,500 um\ :sup:`2`, which is 2.3 points of
utilization.

Run stripe-ties: ties merged before placement
---------------------------------------------

The merge first ran in ``flow/place.tcl``, after global placement. Utilization
fell to 51.9%, but the placement changed with it, and setup came out worse::

   10_eco.before_repair   core_clk    worst setup   -0.493 ns
   10_eco                 core_clk    worst setup   -0.333 ns
   sign-off slack   fail setup/func/slow_1p08V_125C: -0.088625 ns,
     g_stage[1].u_stage.out_value[2]_reg/Q to g_stage[2].u_stage.p_base[0][6]_reg/D;
     10 of 8474 endpoints miss

The ten misses were all stage 2's ``p_base[0]`` registers. The partition's own
clock span also grew from 0.516 to 0.688 ns.

Run stripe-tieco: ties merged at the ECO
----------------------------------------

The merge moved into ``flow/eco.tcl``, on the routed database, after the
extraction and before the ECO's global route, since every signal net is routed
again there anyway. Placement, clock tree and routing are then those of
stripe-clean, and the ECO started from the same -0.346 ns. Utilization is 51.9%,
and setup after the ECO is -0.107 ns (kit), again only on the ``p_base[0]``
registers. The paths that those registers launch had 0.27 ns, and their clock
arrived 0.1 ns before the partition's latest flip-flop.

Run stripe-ecoskew: one more clock buffer on p_base[0]
------------------------------------------------------

The ECO now gives the registers that ``flow/ffc_stripe/skew.tcl`` lists in
``eco_useful_skew`` more ``sg13g2_buf_2`` on the routed tree, placed beside them:
one for ``p_base[0]``, which stays inside the partition's span. The worst paths
are then elsewhere in the stream from stage 1 into stage 2::

   g_stage[1].u_stage.out_value[11]_reg/D   -0.03 (from g_stage[1].u_stage.loop_move[1]_reg)
   g_stage[2].u_stage.loop_move[8]_reg/D    -0.00 (from g_stage[1].u_stage.out_value[1]_reg)
   g_stage[2].u_stage.p_base[0][6]_reg/D     0.04

Run stripe-ecoskew2: loop_move as well
--------------------------------------

Stage 2's ``loop_move`` registers were fed from stage 1 at 0.00 ns, while the
paths that they launch had 0.22 ns and they clocked between 1.80 and 1.98 ns, below
the partition's latest flip-flop (2.18 ns). They take one more ``sg13g2_buf_2`` at
the ECO as well. The ECO then ended at +0.056 ns (kit) and the partition's span
stayed at 0.52 ns.

.. list-table:: Partition after the ECO (kit Liberty)
   :header-rows: 1

   * - run
     - setup
     - hold
     - cell area
     - utilization
   * - stripe-clean
     - +0.014 ns
     - +0.033 ns
     - 686,776 um\ :sup:`2`
     - 54.2%
   * - stripe-ties
     - -0.333 ns
     - +0.037 ns
     - 657,493 um\ :sup:`2`
     - 51.9%
   * - stripe-tieco
     - -0.107 ns
     - +0.022 ns
     - 657,161 um\ :sup:`2`
     - 51.9%
   * - stripe-ecoskew
     - -0.032 ns
     - +0.031 ns
     - not recorded
     - 51.8%
   * - stripe-ecoskew2
     - +0.056 ns
     - +0.031 ns
     - 657,156 um\ :sup:`2`
     - 51.9%

Three approaches to the area were tried (ties before placement, ties at the ECO,
and the ECO's useful skew to win back the setup that the second lost), and the
last two together meet both the utilization and the flow's setup.

Run top-tree: the core tree at the top
--------------------------------------

In top-clean the tree builder took the four partition pins and the 357 registers
of the top as one clock. It balanced the registers to the latest flop that the
partition's view gives and buffered one branch with its own long-wire repair, so
the registers spanned 3.071 to 3.803 ns against the partitions' 2.745 to 3.428 ns.
The trunk left the partitions' clock entries 0.209 ns apart.

The partition's clock pins are now held off the tree builder. The flow builds a
binary trunk of ``sg13g2_buf_8`` to them in the north strip, and the builder makes
the register tree alone, with its root behind a chain of buffers that sets the
registers' mean latency to the partitions' mean flip-flop latency. The
partition's abstract writes that mean, since its views carry only the extremes.

A first trial (top-tree-a) also balanced the register tree's leaves at the clock
tree stage, on placement estimates, with 392 buffers. After routing the registers
spanned 2.210 to 3.227 ns and the core skew was 1.238 ns: the estimates of the
long wires of the H-tree over the 3.5 mm strip were up to 0.4 ns away from the
extraction. The leaves and the partition pins are therefore balanced at the ECO,
on the extraction of the routed trees::

   u_stripe0/core_clk at 1.148 ns of 1.280, 1 buffers
   u_stripe1/core_clk at 1.161 ns of 1.280, 1 buffers
   u_stripe2/core_clk at 1.280 ns of 1.280, 0 buffers
   u_stripe3/core_clk at 1.277 ns of 1.280, 0 buffers
   top leaves: 50 from 2.607 to 3.056 ns against 3.128 ns, 0 root buffers removed
   149 clock balance buffers

On the views of stripe-clean this gave (``make clock-tree-report`` on the flow's
extraction)::

   clock      corner share         figure    budget  result
   core_clk   slow   partition      0.516     0.550  within
   core_clk   slow   trunk          0.042     0.100  within
   core_clk   slow   registers      0.000     0.150  within   top registers 3.125 to 3.307
   core_clk   slow     14017     2.921     3.492     0.571   5.1 / 0.8  pass
   core_clk   fast     14017     1.267     1.556     0.289   5.1 / 0.8  pass

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - stripe-clean / top-clean
     - top-tree-a
     - top-tree
   * - core skew, slow
     - 1.058 ns
     - 1.238 ns
     - 0.571 ns
   * - core skew, fast
     - 0.566 ns
     - 0.477 ns
     - 0.289 ns
   * - top registers, slow
     - 3.071 to 3.803 ns
     - 2.210 to 3.227 ns
     - 3.125 to 3.307 ns
   * - trunk spread, slow
     - 0.209 ns
     - 0.157 ns
     - 0.042 ns

Runs top-ecoskew, top-close-a and top-close: the top on the new partition
-------------------------------------------------------------------------

The top was built three times on the partition's new views. The clock balance
held each time, but the top's own setup and hold did not close:

.. list-table:: The top after the ECO (kit Liberty, flow extraction)
   :header-rows: 1

   * - run
     - partition views
     - core skew, slow and fast
     - top setup
     - top hold
     - flat setup and hold
   * - top-ecoskew
     - stripe-ecoskew
     - 0.598 and 0.299 ns
     - +0.029 ns
     - +0.012 ns
     - -0.032 ns (inside the partition) and +0.024 ns
   * - top-close-a
     - stripe-ecoskew2
     - not measured
     - -0.698 ns
     - +0.035 ns
     - not run
   * - top-close
     - stripe-ecoskew2
     - 0.607 and 0.295 ns
     - -0.118 ns
     - -0.080 ns
     - -0.118 ns and -0.101 ns

In top-close-a the worst path ran from ``u_deskew.settle_count[3]_reg`` into
``u_field_timing.field_count[3]_reg`` through 8.1 ns of logic and a
``sg13g2_dlygate4sd3_1`` hold buffer of 0.68 ns, which the clock tree stage had put
on the register's output against the skew of the unbalanced tree::

   0.684    4.469 v hold3289/X (sg13g2_dlygate4sd3_1)
   ...
   -0.698   slack (VIOLATED)

Taking the earlier hold buffers out at the ECO (507 of them, 265 put back) left
the ECO's detailed route at 37 to 110 violations after 34 iterations, of over 7
minutes each, and that run was stopped. In top-close hold is repaired only at the
ECO, after the balance, and the route closed with no violation. The same path is
then the worst for setup (-0.118 ns, with no hold buffer on it), and hold misses
by 0.08 to 0.10 ns on ``u_exchange2.eastward_data_out`` at fast after the ECO's
full reroute, which its 0.03 ns hold margin does not cover.

The clock-tree report on top-close (flow extraction)::

   core_clk   slow   partition      0.523     0.550  within
   core_clk   slow   trunk          0.084     0.100  within
   core_clk   slow   registers      0.000     0.150  within   top registers 3.153 to 3.364
   core_clk   slow     14017     2.970     3.577     0.607   5.1 / 0.8  pass
   core_clk   fast     14017     1.287     1.581     0.295   5.1 / 0.8  pass

The partition of stripe-ecoskew2 passed a full sign-off run on its own::

   SIGNOFF PASS ffc_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: ... cell_area_um2=6.5716e+05 ... setup_slack_ns=0.19761 hold_slack_ns=0.03487

A full sign-off run of the top on these two levels, with the partition's passing
report beside it, said::

   FAIL  slack        40 of 42 items passed
     fail hold/func/fast_1p32V_m40C: -0.055744 ns (at least 0), u_stripe2/xchg_east_out[11] to
       u_exchange2.eastward_data_out[11]_reg/D; 19 of 1330 endpoints miss
   FAIL  electrical   13 of 19 items passed
     fail slew/func/slow_1p08V_125C: 41 pins over; worst u_report_handshake._402_/C 2.637 ns (at most 2.507)
     fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_exchange0.eastward_data_out[2]_reg/Q 364.1 fF (at most 300)
   SIGNOFF FAIL mahogany_ffc (not signed off): 29 passed; failed: slack, electrical, record

Setup at sign-off is +0.104 ns with its Liberty. DRC, LVS, antennas, IR drop and
the other checks pass. ``record`` failed on the figures of top-clean, which were
then renewed from this build. The hold and electrical misses are in
``signoff/pending``.

Not done: the top's setup on the deskew into field timing path, whose launch and
capture leaves are padded by different amounts, and its hold after the reroute.
Both are for the top's ECO: balancing the leaves at global route, where the
estimates are nearer the extraction, would leave the ECO a small correction, and
a larger hold margin at the top's ECO would cover the reroute. No ``make signoff``
from a clean checkout was run on these changes.
