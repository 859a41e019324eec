Unit fences
===========

The floorplan draws a region for each unit (``u_detector`` and the stages)
over its interface band and the part of the logic column beside its SRAM, and
one more (``north``) over the north band and the open rest of the column. We
first enforced them as exclusive fences, with every cell of the netlist in the
group of its unit and every new cell joining a group by name or by its
neighbours.

What was run
------------

- Partition, 49,578 cells (S = 3), fences on the units only. The cells outside
  every unit stayed free and the global placer diverged in the top-level
  region once the unit regions had converged::

      [INFO GPL-1016] Region 'g_stage[1].u_stage' placement finished at iteration 525
      [ERROR GPL-0305] RePlAce diverged during gradient descent calculation ...

  Its overflow stayed between 0.54 and 0.65 for 3,000 iterations. The free
  cells were pulled into the fenced areas by their nets, where they may not go.

- Partition, 53,719 cells (S = 3), with the ``north`` fence added so that no
  cell was free. Global placement converged, but legalization moved the cells
  114 um on average::

      total displacement    7508452.4 u
      average displacement      113.9 u
      max displacement         1577.6 u
      delta HPWL                  190 %
      core_clk    worst setup  -25.849 ns  worst hold   -0.664 ns

  The worst path ran through the exchange with 0.3 to 0.4 pF on single nets,
  and global routing then stopped on an overflowing edge counter
  (``GRT-0228 Horizontal edge usage exceeds the maximum allowed``).

Diagnosis
---------

The L-shaped unit regions and the ``north`` region are made of several boxes.
The global placer spreads each group over the bounding box of its region, which
takes in the SRAMs and the other units' bands, and the legalizer then has to
pull every cell back into the real boxes. The earlier runs on a stand-in
netlist had single-box unit regions and did not show it.

Fix
---

``unit_fences`` in ``flow/ffc_stripe/config.tcl`` is now 0. The regions are
still drawn (inclusive, with no cells), so that the floorplan check can report
the density in each of them, but the placer is not held to them. Fences can
come back once each region is a single rectangle, which needs the interface
bands to hold the whole unit. See ``stripe_s2.rst`` for the run without them.

.. list-table::
   :header-rows: 1

   * - run
     - fences
     - average displacement (um)
     - core_clk WNS (ns)
   * - stripe-s3b
     - exclusive, several boxes
     - 113.9
     - -25.85
   * - stripe-s2
     - drawn, not enforced
     - see ``stripe_s2.rst``
     - see ``stripe_s2.rst``

Note that the two rows differ in RTL as well (S = 3 against S = 2), since the
RTL changed between the runs.
