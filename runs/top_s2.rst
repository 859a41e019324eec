Top placement
=============

Run top-s2 places ``mahogany_ffc`` with the four partitions of stripe-s2 as
macros. Their views are the placed partition's abstract LEF and one timing
model for each corner, each written in its own session from the SDC without
its driving cells (``flow/abstract.tcl``). The top logic synthesizes to 2,275
cells and sits in the 128.5 um north strip and the channels.

Results
-------

.. list-table::
   :header-rows: 1

   * - clock
     - worst setup (ns)
     - worst path
   * - core_clk
     - -0.232
     - ``u_field_timing.cfg_threshold_h[1]_reg`` to ``u_stripe0``
   * - lane0_clk .. lane3_clk
     - -7.984 .. -6.992
     - ``partition_reset_fanout[k]_reg`` to ``u_stripek/core_rst_n``
   * - ahb_hclk
     - 7.326
     - ``u_ahb_regs.data_word[0]_reg`` to ``ahb_hrdata[27]``

core_clk meets the goal of -0.43 ns. Worst hold is -0.338 ns, global-route
overflow 68, placed standard-cell area 53,685 um2 in 2,972 cells.

The lane figures are not real paths. The partition SDC bounds ``core_rst_n``
into the lane-side reset synchronizer with ``set_max_delay 21.513
-ignore_clock_latency``, and the timing model turns that into a setup arc of
5.7 ns against ``lane_clk``::

    575.427   ^ u_stripe0/core_rst_n (ffc_stripe)      data arrival time
    573.162   ^ u_stripe0/lane_clk (ffc_stripe)
     -5.719     library setup time

The top SDC times its core reset fan-out registers against the lane clocks at
that pin, in a single edge pair 33 ps apart. The top needs the same bound as
the partition on this crossing (or the model a recovery arc) before the lane
figures mean anything.

The unconstrained group also shows ``test_mode`` to ``u_stripe3`` at
-1.830 ns against its 8.695 ns bound, through the port and the north strip.

Open
----

- The lane clock groups are blocked by the reset crossing above.
- The core_clk margin of 0.2 ns rests on the partition's 3 ns input budget for
  the settings, which the partition itself misses by 2.2 ns.
