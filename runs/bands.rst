Unit fences in the interface bands
==================================

The first global route of the partition with a clock tree stopped on overflow.
Each unit's cells lay on both sides of its SRAM, so its own nets crossed the
SRAM row, where Metal2 and Metal4 are blocked, or queued for the logic column
beside it.

What was run
------------

- stripe-grt-free: the partition of stripe-s2-loops with scan chains stitched
  and the core and lane trees built, unit regions drawn but not enforced. After
  the tree, setup was -0.517 ns and hold +0.069 ns. Global routing stopped::

      Metal2          105673         77155           73.01%             1 /  3 / 880
      Metal4          259622        126399           48.69%             1 /  7 / 3037
      Total           847358        439882           51.91%             6 / 12 / 4293
      [ERROR GRT-0116] Global routing finished with congestion.

  Binned by 100 um, the overflow lay over the three SRAMs (x 0 to 700 um, in
  the SRAM rows) and on edges of zero vertical capacity, that is, wires that
  found no way through the column and were left across the macros.

- stripe-slabs: every unit fenced in one rectangle across the core from the
  top of the SRAM below it to the top of its own SRAM, so that each fence took
  in its SRAM and the column beside it. The global placer counts no macro
  inside a region (``Region area: 329232.000 um^2`` for the detector's slab,
  SRAM included) and put cells over the SRAMs. Legalization then moved them::

      average displacement       78.6 u
      max displacement         1462.0 u
      delta HPWL                  124 %
      core_clk    worst setup  -43.372 ns

- stripe-bands-a: every unit fenced in its interface band alone, one rectangle
  across the core below its SRAM, and the north band for the rest. The column
  beside each SRAM is outside every fence. Global placement kept every group in
  its band, but the cells that repair added joined a group by their neighbours'
  votes, and a string of new rebuffer cells, whose neighbours were all new,
  went to the north band::

      average displacement        5.3 u
      max displacement         1460.7 u
      core_clk    worst setup   -2.680 ns
      1    0.195    1.222    0.927    7.618 ^ rebuffer27792/X (sg13g2_buf_1)

Fix
---

Units are fenced in their bands (``flow/macros.py``), which are sized to hold
the whole unit at 60% after 15% growth, since the column takes no unit cells.
After global placement a new cell joins the fence that it stands in, and one
in the column stays free there (``join_groups`` in ``flow/common.tcl``).

.. list-table::
   :header-rows: 1

   * - run
     - fences
     - placed setup (ns)
     - largest move in legalization (um)
     - global-route overflow
   * - stripe-grt-free
     - none
     - -1.446
     - not recorded
     - 4,293 (stopped)
   * - stripe-slabs
     - slab with SRAM
     - -43.372
     - 1,462.0
     - not run
   * - stripe-bands-a
     - band, neighbour votes
     - -2.680
     - 1,460.7
     - not run
