Mutants with the top's bench alone
==================================

A release counts only the bench in ``designs/NAME.json``. For the partition that
is the top's bench (``tb/ffc_tb.sv``), where the partition stands as
``dut.u_stripe0`` to ``dut.u_stripe3``, so ``tb/ffc_stripe_tb.sv`` does not count
there. We measured both levels with that bench alone, the partition through a copy
of ``signoff/ffc_stripe.toml`` without its ``[[extra_bench]]``::

   signoff run ffc_stripe.toml --only design,bench,mutants -j 3
   signoff run signoff/mahogany_ffc.toml --only design,bench,mutants -j 3

.. list-table::
   :header-rows: 1

   * - level
     - bench runs
     - all (bar 26 of 30)
     - control (bar 14 of 20)
   * - partition, before the skew runs changed
     - 10
     - 25 of 30
     - 18 of 20
   * - partition, with ``test=skew_mirrored`` and the reset edge in ``test=ahb``
     - 11
     - 25 of 30
     - 18 of 20
   * - top, before the skew runs changed
     - 10
     - 26 of 30
     - 18 of 20
   * - top, with ``test=skew_mirrored`` and the reset edge in ``test=ahb``
     - 11
     - 26 of 30
     - 18 of 20

Why the survivors stay
----------------------

Sign-off's design check rejects a bench that reaches inside the design. A bench
with one reference to ``dut.u_stripe0.out_row`` failed it::

   fail bench/inside: 1 places where the bench reaches inside the design: tb/ffc_tb.sv:80 dut.u_stripe0

The top's bench therefore sees only ``col_*``, the AHB-Lite port and the
interrupt, and every survivor below changes nothing there in a run without a
lane overflow.

.. list-table:: Partition survivors (the mutant sits in all four partitions)
   :header-rows: 1

   * - mutant
     - change
     - why no port shows it
   * - 4
     - ``write_pointer[1]`` stuck at 1 in one entry's write enable
     - The entry is also written two words early, which harms only a word
       still unread 30 words back. A write with 30 unread words occurred only in
       runs that overflowed (skew of 11.7 words and more); at 11.5 words the most
       was 29.
   * - 8
     - lane reset synchronizer into the core side bypassed
     - The core side leaves reset two cycles early but waits in ``DRAINING`` for
       the lane side's acknowledge, which is unchanged.
   * - 11
     - detector's ``held_number[8]`` stuck at 1
     - Row numbers leave only on ``out_row``. The formatter compares the four
       stripes with each other, and all four carry the mutant.
   * - 15
     - stage 2's stored ``left`` flag stuck at 1
     - The flag is read only by the boundary correction, which moves nothing on
       a pair that the detector found within the threshold.
   * - 21
     - ``step_word`` reads the head entry at even pointers
     - It matters only when a word that is not a line start is popped with no
       line open, and the buffer never holds such a word.

.. list-table:: Top survivors
   :header-rows: 1

   * - mutant
     - change
     - why no port shows it
   * - 0
     - deskew's ``|lanes_ready`` stuck at 1 in ``discard``
     - One more ``buffer_flush`` cycle after the skew window expires. The
       buffers are already in ``DRAINING``, and the next line start is lines away.
   * - 10
     - ``u_exchange2.eastward_data_out`` not reset
     - It follows the reset partition's 0 on the first edge, and the receiver
       stores nothing without ``eastward_valid_out``, which is reset.
   * - 13
     - ``u_stripe3.u_buffer.u_lane_reset_core.u_first`` on the falling edge
     - The core side of buffer 3 leaves a lane reset up to one cycle early, with
       the same effect as mutant 8 of the partition.
   * - 32
     - ``u_stripe3.row_count`` not reset
     - After a core reset the lanes discard words until a field start, and a
       field start loads ``row_count`` with 0.

``test=ahb`` now also pins the edge on which the fabric sees the core leave reset
(``interface.rst``, Resets). A copy of the RTL with the first flop of every reset
synchronizer on the falling edge fails it::

   ERROR 16223.300 ns ERROR after a clear on fabric edge 2 after the core reset: read 0x00000000 from 0x010, expected 0x00040000

Mutant 13 sits only in the synchronizer of lane 3's reset into buffer 3's core
side, which that test does not reach.

A test for any of these would have to read partition ports or internal registers,
which only a bench outside sign-off may do. The partition meets its bars with its
own bench added (26 of 30 and 18 of 20), which a release does not count.
