ECO round at the top
====================

Run top-close closed the core skew across the hierarchy, but the top's sign-off
run on it failed hold at fast and the electrical limits::

   fail hold/*/fast_1p32V_m40C: -0.0557 ns, u_stripe2/xchg_east_out[11] into
     u_exchange2.eastward_data_out[11]_reg/D; 19 of 1,330 endpoints miss
   u_report_handshake._402_/C   2.507400   2.637156   -0.129756 (VIOLATED)
   u_exchange0.eastward_data_out[2]_reg/Q at 364 fF against 300 fF

Cause
-----

Both misses come from the order of work in the ECO stage (``flow/eco.tcl``).

- The clock balance pads the partition pins and the top's leaves on the
  extraction, and then the ECO repairs hold. The new clock buffers have no
  routes yet, so repair timed the exchange registers' clocks without them. The
  ECO's full re-route that follows moved every wire again.
- The ECO's own electrical pass read no violation at all at the top::

     pass 1: 0 drivers over the slew or capacitance limit, 0 sized up

  A probe of ``report_check_types`` after each step of the stage showed 154
  slew misses before its ``global_route`` and none after it. The global route
  drops the parasitics that ``read_spef`` gave, and repair after it times with
  no wire (``EST-0027``). The nand2b_1 that drives 40 loads of
  ``u_report_handshake`` was therefore never sized up.

Fix
---

A second ECO stage, ``flow/round.tcl`` (``11_round.odb``), runs at the top only
(``ROUTED_mahogany_ffc`` in the ``Makefile``). It reads the ECO's own extraction of
the routed database, which covers every net and the balanced clock, and then:

- sizes up the driver of each net over the flow's slew or capacitance limit
  (two passes),
- repairs hold with a margin of 0.06 ns and setup with 0.05 ns, sizing only,
- legalizes, and destroys the wires of each net on a cell that was added, moved
  or resized,
- routes those nets again with the global router in incremental mode and the
  detailed router, and checks antennas.

The first version ran a full global route before the detailed route. The router
then re-routed the core trunk too, and the partitions' clock pins moved by up to
0.04 ns (trunk spread 0.159 ns against 0.085 ns). With the global router in
incremental mode the trunk keeps its routes and the spread stays 0.084 ns.

The round's log on the top of top-close, with eight threads::

   pass 1: 52 drivers over the limit, 42 sized up
   pass 2: 39 drivers over the limit, 2 sized up
   [INFO RSZ-0032] Inserted 23 hold buffers.
   [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
   125 nets routed again
   [INFO DRT-0199]   Number of violations = 0.
   core_clk    worst setup    0.208 ns  worst hold    0.053 ns

Result
------

Run top-round is top-close with the round. The partition is stripe-ecoskew2's.

.. list-table::
   :header-rows: 1

   * - figure
     - top-close
     - top-round
   * - top setup, sign-off at slow
     - +0.104 ns
     - +0.208 ns
   * - top hold, sign-off at fast
     - -0.056 ns (19 endpoints)
     - +0.055 ns
   * - slew and capacitance at sign-off
     - 42 pins over
     - none
   * - top setup and hold with the kit's Liberty (flow)
     - -0.118 / -0.080 ns
     - +0.208 / +0.053 ns
   * - flat setup at slow, hold at fast (``make flat-timing``)
     - -0.118 / -0.101 ns
     - +0.056 / +0.031 ns
   * - core skew, slow and fast (``make clock-tree-report``)
     - 0.607 / 0.295 ns
     - 0.607 / 0.294 ns
   * - trunk share at slow
     - 0.084 ns
     - 0.084 ns
   * - top cell area at sign-off
     - 72,026 um2
     - 73,721 um2
   * - sign-off verdict of the top
     - FAIL, 29 passed
     - 31 passed, ``record`` failed on the old cell area only

The flat reports ran on the flow's extraction (final netlists with the ECO's
and the round's SPEF), not on sign-off's. The sign-off run wrote into its own
folder, and its figures were then recorded with ``--record``.

Not changed
-----------

The partition's ECO has the same order of work, and its repair after the global
route logs the same ``EST-0027`` warning. The partition passes sign-off with
setup +0.198 ns and hold +0.035 ns, so its flow was left as it is.
