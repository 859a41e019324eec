Repair at placement
===================

The placement stage first ran ``repair_design`` only. On the stand-in netlist
the worst core path then started at ``cfg_threshold_v[6]``, whose port buffer
(``sg13g2_buf_1``) drove 0.15 pF with a slew of 0.96 ns into a further
``sg13g2_buf_1`` at 1.5 ns slew. The settings fan out to every unit.

We added ``repair_timing -setup -setup_margin 0.05`` after ``repair_design``.
On the same netlist and floorplan:

.. list-table::
   :header-rows: 1

   * - placement repair
     - core_clk WNS (ns)
     - lane_clk WNS (ns)
   * - repair_design
     - -3.689
     - 2.244
   * - repair_design, repair_timing
     - -0.626
     - 2.256

Hold is not repaired at placement. It is judged after the clock tree.
