First routed partition
======================

Run stripe-bands took the partition from the band fences of ``bands.rst``
through the clock tree, global and detailed routing, fill and GDS, and then
through a full ``signoff run``. Setup is at the slow corner and hold at the fast
one, with 5 % OCV.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - parasitics
     - setup (ns)
     - hold (ns)
     - note
   * - detailed placement
     - placement estimate, ideal clocks
     - -0.419
     - not repaired
     - legalization moved cells 2.9 um on average
   * - clock tree and repair
     - placement estimate
     - -0.688
     - +0.077
     - core tree 741 buffers, insertion 1.81 to 2.13 ns (spread 0.32 ns);
       lane tree insertion 1.37 to 1.55 ns (spread 0.18 ns)
   * - global route and repair
     - global routes
     - +0.020
     - +0.051
     - overflow 0; 87 port diodes; antenna repair left 0 violations
   * - detailed route
     -
     -
     -
     - 11,112 violations in the first pass, 0 after the last
   * - sign-off
     - extracted, max RC at slow
     - -1.033
     - met
     - see below

The estimates at global route were 1 ns too hopeful. The worst extracted path
starts at ``g_stage[1].u_stage.out_value[11]_reg``, whose Q drives 222 fF
(1.28 ns) up the logic column to stage 2's band; routing made the nets between
units longer than global routing had them::

     2  222.2307    1.3988    1.2761    3.5644 ^ g_stage[1].u_stage.out_value[11]_reg/Q (sg13g2_sdfrbpq_1)
                                       -1.0331   slack (VIOLATED)

Sign-off of the first routed partition
--------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - slack
     - setup -1.033 ns (254 of 8,478 endpoints), recovery -0.362 ns (91
       endpoints)
     - long nets between units; the ``core_rst_n`` fan-out tree of 1x and
       2x buffers that ``repair_design`` built and repair never sized
   * - electrical
     - 270 pins over the slew limit, 127 over the capacitance limit
     - the same long nets, worst ``u_detector.edge_west_value[0]_reg/Q`` at
       596 fF against 300
   * - parasitics, power, ir
     - 71 nets without parasitics; the power and IR runs stopped
     - port diodes named after their port bit (``scan_in[0]_diode``), which the
       SPEF reader takes for a bit of the port
   * - crossings
     - one item
     - the shift-mode entry listed the buffer entries, which only the
       functional mode reaches
   * - placement, structure, grid, antenna, macros, routing, equiv, lvs,
       gatesim, bench, coverage, clocks, sdc, constrained, exceptions,
       corners
     - pass
     -

Fixes
-----

- ``flow/eco.tcl`` is a stage on the routed database: it extracts with the
  kit's rules, sizes up the reset fan-out tree, runs ``repair_design`` and
  setup repair with a 0.15 ns margin (our extraction is nominal, sign-off's slow
  corner adds 12% of capacitance) and hold repair, and routes the changed nets
  again. It needs every net routed globally again first, because repair
  estimates the nets it changes from global routes (``RSZ-0074 Failed to build
  tree from global routes`` without it).
- Port diodes are named ``port_diode_PORT_BIT``.
- The shift-mode crossing entry names the reset pins only.
