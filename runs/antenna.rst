Antennas across the partitions' edges (runs top-p2, top-d4 and top-d8)
======================================================================

Sign-off passed the antenna check of release 2.0's candidate at both levels, and
its DRC reads the top with the partitions as black boxes. A net that a partition
drives into the top is therefore judged twice by halves: the partition sees its
driver and its own wires, and the top sees its wires and gates with the
partition's pin standing in for the driver.

We read run top-p2's merged GDS (``final.gds`` of release 2.0's candidate, the
partitions included) with a copy of the kit's antenna deck that counts a diffusion
only on the layers at and above the metal that joins it to the net. The kit's own
deck asks only whether the whole net has diffusion. The copy took 13 minutes on one
thread and found ten top nets, all from a partition's ``out_row`` or ``out_pixel``
pins into the formatter::

   cell             first rule         rules     ratio  gates  result   first gate at (um)
   ffc_stripe       Ant.b_Metal3           5     200.4      2  stands   (643.57, 983.49)
   mahogany_ffc     Ant.b_Metal4           4     561.8      2  fail     (2847.43, 1746.91)
   mahogany_ffc     Ant.b_Metal4           4     557.0      2  fail     (3861.19, 1735.52)
   mahogany_ffc     Ant.b_Metal4           4     539.4      2  fail     (994.15, 1739.35)
   mahogany_ffc     Ant.b_Metal4           4     486.7      2  fail     (1946.95, 1739.35)
   mahogany_ffc     Ant.b_Metal4           4     439.4      4  fail     (2054.46, 1732.04)
   mahogany_ffc     Ant.b_Metal4           4     405.7      4  fail     (1985.82, 1739.60)
   mahogany_ffc     Ant.b_Metal4           4     390.5      2  fail     (2767.73, 1731.72)
   mahogany_ffc     Ant.b_Metal4           4     386.0      4  fail     (1949.82, 1737.36)
   mahogany_ffc     Ant.b_Metal4           4     384.9      2  fail     (2692.97, 1735.61)
   mahogany_ffc     Ant.b_Metal4           4     314.7      6  fail     (3573.60, 1731.83)

   FAIL  antenna-gds: 10 nets over a ratio of 220 in mahogany_ffc

The gates are the formatter's (``u_formatter._286_``, an ``sg13g2_o21ai_1`` on
``out_pixel[36]`` to ``[38]`` of partition 3, for example) and one repair buffer
(``wire2726`` on ``out_row[35]``). Each net runs 94 times its gate area on Metal3
and 220 to 477 times on Metal4 before it reaches the partition's Metal4 pin, and
the partition's driver joins it only at Metal5. The kit's deck, run the same way on
the same GDS, reported nothing. The one partition net in the list, a flip-flop's
output that the ECO buffers, passes the kit's deck, and in the stricter reading its
200.4 stands: like the sign-off command's notes on closing for this kit, we let
a ratio up to 220 stand in the stricter reading.

Fix
---

The top's global route already gave every input port a diode beside its first
load. It now also gives every gate that a partition drives a diode beside it, after
repair (``partition_output_diodes`` in ``flow/routed.tcl``). The ECO and its round
call it again after their own repair, so that a buffer that they insert on such a
net gets one too, and skip a gate with a diode within 20 um. ``make antenna-gds``
runs the stricter reading on the top's GDS and fails above a ratio of 220, and
``make antenna-gds-fault`` gives it one gate under a 1,000 um2 Metal1 plate, which
it must fail::

   fault antenna_plate rejected: FAIL  antenna-gds: 1 nets over a ratio of 220 in plate

Runs top-d4 and top-d8 rebuilt the top from global route on run clean-2.0's
partition, with four and eight threads. Global route placed 267 diodes, the ECO 3
(beside its hold buffers) and the round none::

   PASS  antenna-gds: no net over a ratio of 220 in mahogany_ffc, 1 over the kit's 200

Top-d8's sign-off (``--record``, so that ``runs/signoff.csv`` holds its figures)
passed with the diodes::

   SIGNOFF PASS mahogany_ffc: 31 passed; not applicable: frozen, rebuilt, record

.. list-table::
   :header-rows: 1

   * - figure, top's sign-off
     - top-p2
     - top-d8
   * - setup at slow, hold at fast
     - +0.395 ns, +0.065 ns
     - +0.325 ns, +0.063 ns
   * - standard-cell area
     - 69,078 um2
     - 70,157 um2
   * - wire length
     - 545,656 um
     - 545,921 um
   * - block power
     - 234.86 mW
     - 234.85 mW
   * - nets over 220 in the stricter reading
     - 10 (314.7 to 561.8)
     - none

Sign-off's antenna check cannot see these nets, so they stay listed in
``tb/pending`` under ``antenna-gds``, with our own check standing in.

Sign-off's antenna check, run again
-----------------------------------

``signoff run signoff/mahogany_ffc.toml --only antenna`` (signoff 1.6d) was run
again on two tops, each with its partitions' views from the same build:

.. list-table::
   :header-rows: 1

   * - top
     - sign-off's antenna check
     - stricter reading of the merged GDS
   * - top-p2, before the diodes
     - pass, 0 nets break an antenna rule
     - 10 nets over 220 (314.7 to 561.8)
   * - run clean-2.0d's top (top-d8's layout) with its 270 partition output diodes
       removed from the database
     - fail, 35 nets, up to a ratio of 561.71 (``err_marker[0]`` on Metal5 into
       ``u_deskew``)
     - not run

On top-p2 the flow's own antenna repair had already protected what the top's
database shows, so sign-off again passed the ten nets that the merged GDS fails.
Removing the diodes shows that the check reads the top's wires into
the gates that a partition drives. What it cannot read is the partition's side of
those nets, and it says so for the other direction::

   note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of ffc_stripe

The abstract LEF that ``write_abstract_lef`` gives the partition has no gate area
on its input pins, so the top's wires into the partitions' inputs are not judged
at the top. The stricter reading of the merged GDS covers both directions, since
it sees the partitions' gates and drivers, and the row ``antenna-gds`` in
``tb/pending`` stays.
