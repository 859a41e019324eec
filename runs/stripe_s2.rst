Partition placement, two stages
===============================

Run stripe-s2 places the partition RTL with ``STAGES = 2`` (40,227 cells
after synthesis, three SRAMs) on the outline of ``outline.rst``, with the unit
regions drawn but not enforced (``fences.rst``). Setup is read at the slow
corner with 5 % OCV and the SDC's uncertainties, on placement parasitics and
ideal clocks.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - after global placement
     - after detailed placement
   * - core_clk worst setup (ns)
     - -11.585
     - -2.233
   * - core_clk TNS, all groups (ns)
     - not recorded
     - -419.13
   * - lane_clk worst setup (ns)
     - 2.702
     - 2.843
   * - worst hold, fast corner (ns)
     - -0.650
     - -0.650
   * - average legalization displacement (um)
     -
     - 2.4

The goal for this step is -0.43 ns on core_clk. It is missed by 1.8 ns.

Worst paths
-----------

Every one of the ten worst core_clk endpoints starts at a settings input and
ends in a stage's horizontal-step registers::

    core_clk -2.233  cfg_threshold_h[1] -> g_stage[1].u_stage.h1_right_down[1]_reg
    core_clk -1.798  cfg_threshold_h[0] -> g_stage[2].u_stage.h1_right_up[4]_reg
    core_clk -1.655  cfg_threshold_h[1] -> g_stage[1].u_stage.h1_right_up[8]_reg

The SDC gives these inputs 3.0 ns of the period outside the partition. Inside,
the threshold fans out from the north-edge pin to both stages (about 1.3 mm)
through ``sg13g2_buf_16`` fan-out trees, and then enters the comparison logic
combinationally. ``repair_timing`` then strung 45 ``rebuffer`` cells in a row
on a side branch of the worst one (5 ns). The settings are constant within a
field, so a register for each threshold in every unit would take these paths
off the critical list. That is an RTL change.

The stage's own paths come next. The worst one that does not start at a port
is -0.264 ns, from ``g_stage[1].u_stage.write_pixel[*]_reg`` into the SRAM
write port.

Removing the rebuffer chains
----------------------------

We tried the removal of every ``rebuffer`` cell after ``repair_timing``
(899 cells), without a second repair. It made the result worse::

    core_clk    worst setup   -4.311 ns  worst hold   -0.650 ns
    core_clk -4.311 g_stage[1].u_stage.pair_move[0]_reg -> g_stage[1].u_stage.f_move[11]_reg

The worst path is then the stage's move loop: ``pair_move[0]`` back into
``pair_move[*]`` and ``f_move[*]`` through about 36 levels of logic
(12.4 ns of arrival at the slow corner). The removal also took the buffers
that held this loop together, so it was reverted. The loop is long in the RTL
and is the next path to shorten after the settings.

Congestion
----------

Global routing with the adjustments of the flow (0.65 on Metal2, 0.5 on Metal3
and 0.15 above) ended with overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          105086         83969           79.91%             1 /  3 / 2633
    Metal3          184386        135467           73.47%             3 /  1 / 473
    Metal4          257391        132613           51.52%             1 /  8 / 8269
    Metal5          297136        103914           34.97%             3 /  2 / 491
    Total           843999        455963           54.02%             8 / 14 / 11866

Most of it is on Metal4, which the SRAMs block, so north-south wires crowd
the logic column. The layout picture (``stripe_s2.png``) shows the cells
spread evenly over every free row, since the regions are not enforced.

Open
----

- Setup is 1.8 ns short of the goal, on RTL paths (settings, then the move
  loop).
- Overflow of 11,866 must come down before routing, by a wider logic column
  or fewer wires across the SRAM column.
- The synthesized cell count (40,227) is above the limit of 34,000.
- Hold is not repaired before the clock tree, so the -0.65 ns is expected.
