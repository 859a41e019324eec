Partition timing after the stage rework
=======================================

Run stripe-s2-loops places the partition with ``STAGES = 2`` on the same
outline and flow as stripe-s2, after RTL changes to the detector and the
correction stages. Setup is read at the slow corner with 5 % OCV and the SDC's
uncertainties, on placement parasitics and ideal clocks.

Cause
-----

Two groups of paths held stripe-s2 at -2.233 ns:

- The settings inputs ``cfg_threshold_h`` and ``cfg_threshold_v`` reached the
  compare logic of both stages combinationally, after the 3.0 ns that the SDC
  leaves outside the partition and a fan-out tree of about 1.3 mm.
- The horizontal move loop of the stage (``pair_move`` back to itself) had
  about 36 levels. The last move was stored as a magnitude and a direction, so
  every cycle began with a conditional negation, and then ran an adder, the
  comparators of both directions and the direction decision in series. The
  vertical loop had the same form.

Fix
---

- Every unit (detector and both stages) registers the two thresholds at its own
  inputs. The settings change only between fields, so the copy one cycle late
  is exact.
- Both loop registers hold a signed move. The vertical terms are formed in the
  stage before the loop in the sense of the held pixel's move, and negated for
  a downward move, so the loop adds the last move to fixed bases, compares,
  and selects. The winner is the next signed move.
- In the horizontal loop the direction of the next pair is found beside the
  winner (every term against the next pair's difference) and registered as
  ``pair_upward``. The bases of one direction are then selected ahead of the
  adders, and one comparator network serves both directions.
- The stage's own limit before the vertical loop is one pick over terms of the
  chosen direction, held negated for a downward move, which removes the
  negation after it. The threshold is taken into the near terms of the
  right-neighbour rooms a cycle ahead.
- Loop and room terms are 14 bits instead of 16. Every term is a room or a
  difference of 12-bit values and lies within 2 * 4095 either way.
- Rooms up and down share one difference, and their maxima follow from the
  signs of the near terms. The reserve reuses the vertical difference, and the
  preview and share of the edge columns are taken two cycles earlier.

Checks
------

The four-stripe scratch testbench compares every unit's emitted rows (values,
preview and flags) and the output ports with ``model/ffc_model.py``. All six
seeds give 339,840 unit columns each with no mismatch. A copy of the stage with
the constant 1 removed from the negated down excess gives 68 mismatches on
seed 1.
``signoff run signoff/mahogany_ffc.toml --only bench`` reports
``PASS bench 18 of 18 items passed``.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - stripe-s2
     - stripe-s2-loops
   * - core_clk worst setup (ns)
     - -2.233
     - -0.273
   * - core_clk TNS (ns)
     - -419.13
     - -11.26
   * - lane_clk worst setup (ns)
     - 2.843
     - 2.560
   * - worst hold, fast corner (ns)
     - -0.650
     - -0.657
   * - worst recovery, core_rst_n (ns)
     - -0.475
     - 0.651
   * - global route overflow
     - 11,866
     - 3,133
   * - cells after synthesis
     - 40,227
     - 34,892
   * - cells of one stage
     - 17,813
     - 15,119
   * - placed standard-cell area (um2)
     - 657,327
     - 607,258

The area is the placed design area (1,059,208 um2) less the three SRAMs
(451,950 um2). The report header of the run::

    core_clk    worst setup   -0.273 ns  worst hold   -0.657 ns
    lane_clk    worst setup    2.560 ns  worst hold    0.110 ns
    tns max -11.26

The ten worst core_clk endpoints are now the right-neighbour room registers of
the first stage, from the detector's start flag and the stage's threshold copy::

    core_clk -0.273  u_detector.start_out_reg -> g_stage[1].u_stage.e_limit_down[6]_reg
    core_clk -0.269  g_stage[1].u_stage.th[1]_reg -> g_stage[1].u_stage.e_limit_down[5]_reg

The loops sit close to the same figure. The worst endpoint of each group on the
placed database is listed below.

.. list-table::
   :header-rows: 1

   * - register group
     - stage 1 (ns)
     - stage 2 (ns)
   * - ``pair_move``
     - -0.11
     - -0.05
   * - ``pair_upward``
     - 0.05
     - -0.06
   * - ``loop_move``
     - -0.25
     - 0.01
   * - ``p_base``
     - -0.08
     - -0.10
   * - ``e_limit_*``
     - -0.27
     - -0.08

Two intermediate runs were made on the way. With the settings registers and the
signed loops only, placement gave -0.232 ns at 36,824 cells, the worst path
crossing from the first stage's ``out_value`` into the second stage's vertical
loop. With a single comparator network in the horizontal loop and a single pick
before the vertical loop, it gave -0.679 ns at 32,338 cells, the worst paths
being the right-neighbour rooms (-0.68 ns), the vertical bases (-0.48 ns) and
the horizontal loop (-0.37 ns). The negated pick before the vertical loop and
the near terms taken a cycle ahead recovered the timing and cost about 2,500
cells.

Open
----

- Setup meets the goal of -0.43 ns, but by 0.16 ns only, and every loop is
  within 0.3 ns of zero, so wire growth after the clock tree and routing will
  show up here first.
- The synthesized count of 34,892 cells is 892 above the limit of 34,000 and
  twice the planned 17,000. The run at 32,338 cells shows where the trade lies.
- Hold is not repaired before the clock tree, so -0.657 ns is expected.
- The model match covers the six generated seeds of the scratch testbench and
  the top-level bench. It is not a proof of equivalence with the model.
