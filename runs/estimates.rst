Routed estimates and the 52% outline
====================================

Runs stripe-rc and top-rc rebuild both levels on the outline for 52%
(partition 1012.32 x 1746.36 um, top 4154.88 x 1890.00 um) after two faults in
the flow's parasitics were found. Setup is at the slow corner and hold at the
fast one, with 5 % OCV.

Global-route estimates
----------------------

In run stripe-bands the partition read +0.062 ns at global route, -1.181 ns once
extracted after detailed routing, and -1.602 ns at sign-off. Repair at global
route had nothing to repair, so the worst paths reached routing untouched.

``estimate_parasitics -global_routing`` takes its values per layer. The flow set
only ``set_wire_rc``, which serves placement estimates, so global-route
estimates used the tech LEF's layer values: about 0.093 fF/um on Metal2
against 0.169 fF/um from the correlation that our placement estimates already
use. We routed the 8_grt database of stripe-bands globally again in a scratch
session and estimated it both ways:

.. list-table::
   :header-rows: 1

   * - layer values
     - WNS (ns)
     - TNS (ns)
     - worst path
   * - tech LEF
     - 0.00
     - 0.00
     -
   * - correlated (``flow/rc.tcl``)
     - -1.29
     - -304.45
     - ``g_stage[1].u_stage.pair_upward_reg`` to ``pair_move[1]_reg``, the
       path that sign-off reported

``flow/rc.tcl`` now sets the per-layer values as well. Repair at global route
keeps a margin of 0.1 ns for sign-off's maximum RC. It no longer removes the
single-load rebuffer chains there, because ``remove_buffers`` inside the
incremental router session stopped the stage::

   Signal 11 received
    2# grt::GlobalRouter::removeNet(odb::dbNet*) in /usr/local/bin/openroad.bin

Repair in the ECO
-----------------

The ECO stage reads the extracted SPEF and repairs on it. On stripe-rc it went
from -0.406 ns before repair to -1.109 ns after its re-route, while its repair
reported +0.063 ns. ``repair_design`` had built fan-out trees of
``sg13g2_buf_1`` on the nets it made, and repair took those nets for unloaded,
since the SPEF does not cover them::

     8    0.174    1.088    0.935    3.558 ^ fanout29778/X (sg13g2_buf_1)
     8    0.170    0.872    0.819    5.431 v fanout29775/X (sg13g2_buf_1)

Three changes were tried on the same routed database and none finished:

.. list-table::
   :header-rows: 1

   * - change to ``flow/eco.tcl``
     - result
   * - estimates from a new global route after the SPEF was read
     - stopped in ``repair_design``: ``EST-0104 inconsistent parasitics state``
   * - the same, with the extraction left out and the reset buffers sized first
     - stopped in ``repair_design``: ``RSZ-0074 Failed to build tree from global
       routes``
   * - repair on the SPEF without ``repair_design``
     - stopped in ``repair_timing``: ``RSZ-0074 ... found route to 1 pins,
       expected 8``

Run stripe-eco therefore repairs slew and capacitance at global route with
20% margins for sign-off's maximum RC, and its ECO only sizes cells and swaps
pins on the extracted parasitics (``repair_timing -skip_buffering
-skip_gate_cloning``), then routes again as before. Repair then read what
extraction read after the re-route:

.. list-table:: Partition setup on extraction, slow corner, nominal RC (ns)
   :header-rows: 1

   * - run
     - before the ECO
     - ECO repair's own figure
     - after the ECO and its re-route
   * - stripe-rc (``repair_design`` and buffering on the SPEF)
     - -0.406
     - +0.063
     - -1.109
   * - stripe-eco (sizing and pin swaps only)
     - -0.463
     - +0.006
     - -0.348

Partition results
-----------------

.. list-table:: Partition runs, slow corner
   :header-rows: 1

   * - figure
     - stripe-bands
     - stripe-rc
     - stripe-eco
   * - setup at global route, after repair (flow estimate)
     - +0.062 ns (LEF layer values)
     - -0.844 ns (correlated values)
     - -0.904 ns
   * - setup on extraction before the ECO (flow, nominal RC)
     - -1.181 ns
     - -0.406 ns
     - -0.463 ns
   * - setup at sign-off, after the ECO (maximum RC)
     - -1.602 ns, 147 endpoints
     - -1.263 ns, 105 endpoints
     - -0.408 ns, 31 endpoints, -5.93 ns in all
   * - hold at sign-off
     - met
     - met (+0.046 ns)
     - met (+0.052 ns)
   * - slew and capacitance, slow
     - 31 and 64 pins
     - 45 and 45 pins
     - 2 and 18 pins
   * - standard cells, routed
     - 656,856 um\ :sup:`2`, 57.2%
     - 674,763 um\ :sup:`2`, 53.2%
     - 675,530 um\ :sup:`2`, 53.3%
   * - band densities at detailed placement
     - 65.4 to 66.5%
     - 57.8 to 61.3%
     - as stripe-rc

stripe-rc had only the timing checks of sign-off. stripe-eco had a full run:
DRC, LVS, IR, antennas, routing, equivalence, gate simulation, crossings,
coverage and power pass; setup, slew and capacitance, one clock pin's slew
(156 ps at typical), the comparison with the RTL and the mutant bar at the
partition's draw (25 of 30) stay open in ``signoff/pending``.

A copy of the direction register
--------------------------------

Before the estimates were fixed, the worst path started at ``pair_upward``,
which selects about a hundred gates at the start of the horizontal loop. A
scratch run (stripe-dup) held it in three equal registers, each for a part of
its loads, and went through global placement and the clock tree like
stripe-rc. Routed globally with the correlated values, the loop's worst slack
was -0.772 ns against -0.760 ns without the copies, so the change was not
kept. The worst paths at global route are now the nets between units:

.. list-table:: Worst slack at global route, 7_cts database routed again (ns)
   :header-rows: 1

   * - endpoints
     - stripe-rc
     - stripe-dup
     - worst start
   * - horizontal loop (``pair_move``)
     - -0.760
     - -0.772
     - the loop's own registers
   * - stage 1 input (``p_base``)
     - -1.609
     - -1.326
     - ``u_detector.out_value``
   * - boundary words (``west_half``)
     - -1.282
     - -1.533
     - ``u_exchange.west_received``
   * - vertical loop (``loop_move``)
     - -1.124
     - -0.794
     - ``u_detector.out_value``
The top on the new views
------------------------

Run top-rc built the top through every stage on the views of stripe-rc, with
three changes from top-bands:

- Metal4 straps alternate between VDD and VSS at 37.185 um, which divides the
  partition pitch of 1041.12 um, so each channel holds a strap of both nets.
- Global placement had drawn the gates that read the south test pins, the reset
  fan-out registers among them, up to 1.5 mm down the channel between partitions
  1 and 2. The register tree branched there and reached four formatter registers
  1.3 ns late through one wire. The flow now moves such cells back into the north
  strip before legalization (220 cells in top-rc).
- The bound on the core reset into each partition's lane side names the fan-out
  registers. Sign-off matches exceptions on paths timed without exceptions, and
  there ``-from [get_clocks core_clk]`` found no path while the registers find
  all four.

``make gds-mahogany_ffc`` now finishes. Global route had no hold explosion: hold
read -0.009 ns before repair and +0.038 ns after it.

.. list-table:: Top sign-off checks of the timing, power and IR groups
   :header-rows: 1

   * - item
     - top-bands
     - top-rc
   * - setup, func, slow
     - -1.578 ns (reset multiplexer net)
     - -0.418 ns, 7 endpoints in the deskew (``first_seen`` to ``line_release``)
   * - hold, func
     - -0.880 ns (scan inputs into the partitions)
     - met; output hold -0.061 ns at fast on 4 ``col_data`` pins
   * - hold, shift, slow
     - -0.880 ns
     - -0.874 ns, lane inputs into the partitions' lane pins (74 endpoints)
   * - port skew, core_clk, slow
     - 1.172 ns
     - 0.148 ns
   * - VSS drop
     - 6.51%
     - 0.13% (VDD 0.13%)
   * - exceptions matching no path
     - 2
     - 0
   * - slew and capacitance, slow
     - 80 and 6 pins
     - 55 and 9 pins (``u_formatter._451_/A`` 2.86 ns, ``u_field_timing._356_/Y``
       800 fF)

These checks ran on the top of top-rc with ``--only timing,power,ir``; DRC, LVS,
the bench and the logic checks were not run on it.

Output registers in the next unit's band
----------------------------------------

A unit's output registers feed the next unit up the column far more than their
own (``u_detector.out_value``: 115 loads in stage 1, 12 in the detector, its scan
chain). A scratch run (stripe-handoff) fenced them in the next unit's band, so
the long run up the logic column would come ahead of them. At global route,
before repair, the worst slack fell from -1.523 ns to -2.232 ns while the total
rose from -298 to -271 ns. The detector's own logic now drove the long wire::

     1    0.150    1.941    1.522   11.846 ^ u_detector._1701_/X (sg13g2_xor2_1)
                   1.951    0.119   11.964 ^ u_detector.out_share[4]_reg/D

The run was stopped in repair at global route and the change was not kept.

The electrical limits of the top
--------------------------------

Run top-eco, on the views of stripe-eco with the ECO that only sizes, met hold in
both modes and missed setup by 0.139 ns in the deskew, but broke the slew limit
on 272 pins and the capacitance limit on 13. Repair at global route had read
these nets within the limits: a settings net from the field timing to all four
partitions (``cfg_threshold_v[8]``, 878 fF at sign-off on an ``sg13g2_inv_2``) and
the pixel outputs of a partition to the formatter (``out_row[3]`` of
``u_stripe0``, 3.52 ns of slew with 16 antenna diodes on it). The top's flow SDC
now holds its nets to 0.3 pF and 1.25 ns, half of the kit's limits, outside
sign-off. In run top-lim placement repair buffered 112 nets (421 buffers), and
sign-off reads:

.. list-table:: Top sign-off, full runs
   :header-rows: 1

   * - item
     - top-eco
     - top-lim
   * - setup, func, slow
     - -0.139 ns, 3 endpoints in the deskew
     - met
   * - hold and output hold, both modes
     - met
     - met
   * - slew and capacitance, slow
     - 272 and 13 pins
     - 41 pins at up to 2.511 ns against 2.507 ns, and 2 exchange registers
       at up to 348.9 fF against 300 fF
   * - DRC, LVS, IR, antennas, routing, equivalence, gate simulation, crossings,
       rtl, mutants, coverage, faults
     - pass
     - pass

The flat timing of stripe-eco with top-lim misses setup by 0.660 ns inside a
partition and hold by 0.208 ns on the exchange words from the top's registers
in the channels into a partition. The core clock's skew across the hierarchy is
1.283 ns at slow against 0.8 ns (0.631 ns at fast). The lane trees and all 16
Gray buses pass.
