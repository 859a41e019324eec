Partition and top outline
=========================

The outline is derived from the synthesis of the partition RTL as it stood for
run stripe-s2, with two correction stages (``STAGES = 2`` in ``ffc_pkg``) and
so three SRAMs. ``flow/outline.py`` repeats the arithmetic from
``build/ffc_stripe/1_synth.stat.txt`` and the settings in
``flow/ffc_stripe/config.tcl`` and ``flow/mahogany_ffc/config.tcl``. It must be
run again whenever the RTL or S changes, and the two ``config.tcl`` files
updated from it.

Inputs
------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - synthesized standard cells, less buffers and ties
     - 40,227 cells, 519,530 um2
   * - growth for scan, clock tree and repair
     - 15 %
   * - SRAMs (3 x 685.49 x 219.77 um)
     - 451,950 um2
   * - utilization target (cells over core less SRAMs)
     - 52 %
   * - top aspect ratio
     - 2.2
   * - channels between partitions
     - 28.8 um
   * - north strip
     - about 130 um

Partition
---------

The partition core must hold the grown cell area at 52 % beside the SRAMs:

    A_core = 519,530 x 1.15 / 0.52 + 451,950 = 1,600,910 um2

The top is 4 w + 3 x 28.8 + 2 x 9.6 wide and h + 7.56 + 7.56 + 130 tall, and
must be 2.2 times as wide as tall. The partition core is (w - 19.2) by
(h - 15.12). Eliminating h leaves a quadratic in the partition width w, whose
root, snapped to the 0.48 um site and the 3.78 um row, gives:

- partition die 979.20 x 1682.10 um, core 960.00 x 1666.98 um
- utilization after growth 0.520
- logic column beside the SRAMs 268.5 um wide
- interface bands of 274 um on average

The plan expected S = 2 to fail both targets with unrotated SRAMs. That held
for about 17,000 cells. At 40,227 cells the logic, not the SRAM row, sets the
width, and the column arrangement fits. The cell count is still above the
34,000 that the partition's limits allow.

Interface bands are not equal. The floorplan gives each band what its unit
needs at 65 % density after growth, beyond the part of the logic column beside
its SRAM, and splits the spare height evenly. The detector (20,739 um2) gets
83 um, and the stages (214,181 and 210,757 um2) 373 and 366 um.

Top
---

    width  = 4 x 979.20 + 3 x 28.8 + 2 x 9.6 = 4022.40 um
    height = 1682.10 + 7.56 + 128.52 + 7.56  = 1825.74 um (483 rows)

The aspect ratio is 2.203. The north strip above the partitions is 128.5 um
deep and holds the top logic, which synthesizes to about 2,300 cells, well
below the planned 10,000.

For reference, the same arithmetic on the earlier RTL with three stages
(53,719 cells, 710,971 um2, four SRAMs) gave a partition die of
1134.24 x 1965.60 um and a top of 4642.56 x 2109.24 um.
