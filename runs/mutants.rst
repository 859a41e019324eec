Mutants at the partition with its own bench
===========================================

A release counts only the bench named in ``designs/NAME.json``. For the partition
that was the top's bench (``tb/ffc_tb.sv``), which sees the partition only through
``col_*``, the AHB-Lite port and the interrupt, and it caught 25 of 30 mutants
against a bar of 26. Sign-off rejects a bench that reaches inside the design, so
the partition's own bench (``tb/ffc_stripe_tb.sv``) is now the main bench of
``ffc_stripe``. It drives and reads only the partition's ports. The top's bench
stays in ``signoff/ffc_stripe.toml`` as an ``[[extra_bench]]`` with all eleven of
its runs.

The bench
---------

The bench stands in for the top and for the three other partitions. Its line
control releases a line once ``line_ready`` has been high for the prefill and the
504-cycle spacing has passed, closes each field with S+1 flush lines, and answers
an error flag with one cycle of ``buffer_flush`` and the flush lines, as the top
does. The neighbours' exchange words come from the model. ``tests/gen_cases.py``
runs the model line by line and writes, for each case and stripe that the bench
uses, ``tests/cases/NAME.stripeK.hex``: every line's words from both neighbours,
the partition's own words toward both, and the 12-bit pixels of the last stage.
A neighbour's word that no unit may use (a stage's words for a boundary pair that
the detector did not flag, or any word of a unit that holds no row) is replaced by
noise, so the partition must ignore it.

.. list-table::
   :header-rows: 1

   * - run
     - stripe, lane
     - what it checks
   * - ``test=workload``
     - 1, -120 ppm
     - 24-line field against the model, back to back, for power
   * - ``test=rows``
     - 0, nominal
     - row numbers and markers (the bench that was an extra bench)
   * - ``test=edge_east``
     - 0, -300 ppm
     - six cases against the model, east exchange only, prefill at its minimum
   * - ``test=edge_west``
     - 3, +300 ppm
     - four cases, west exchange only
   * - ``test=inner``
     - 2, +250 ppm
     - five cases, both exchanges
   * - ``test=lane_errors``
     - 2, -300 ppm
     - five marker faults, an underflow with no prefill and an overflow behind a
       held field start, each followed by a field against the model, then eight
       fills of 31 to 33 words with no release
   * - ``test=reset_lane``
     - 1, +120 ppm
     - four lane resets inside line 1, ``err_lane_reset`` and the dropped field
   * - ``test=reset_core``
     - 1, +120 ppm
     - four core resets inside line 1 and a lane reset inside a core reset, with no
       flag

In every compared field the bench checks each pixel, ``out_row``, ``out_line``
and ``out_field``, the first pixel in line cycle 6 after the release, the
exchange bursts in line cycles 492 to 498 with the model's words, zero toward an
outer edge, and ``line_ready`` within four core cycles of the capture of a word 0.
The four error flags must stay low outside the episodes that provoke them, and
no line may be ready between a dropped field and the next field start. The
control outputs must rest while a reset is low and in the first cycle after it.
The eight runs take 1.7 s of processor time together.

Each check was seen to fail once on a copy with a wrong expected value (a pixel
and an exchange word in ``workload.stripe1.hex``, the marker flag expected as an
underflow, a 32-word fill expected to overflow, the first pixel in cycle 7, the
burst in cycle 493, ``line_first`` expected during a reset, ``line_ready``
expected while the lanes are dropped, and ``line_ready`` within one and two
cycles). None of these was committed.

Results
-------

The final measurement ran with::

   signoff run signoff/ffc_stripe.toml --only lock,design,bench,mutants,coverage -j 4

and printed, among its lines::

   PASS  coverage     3 of 3 items passed, 142 s
           note: lines: 99.0% by the design's own bench alone, which is what binds at a release
           note: branches: 98.0% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 298 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release

A copy of the configuration without the ``[[extra_bench]]``, which is what a
release counts, gave for the partition's bench alone::

   PASS  mutants      2 of 2 items passed, 139 s
   all pass 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   control pass 90 % (at least 70), 18 of 20 caught (3 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - main bench
     - runs counted at a release
     - all (bar 26 of 30)
     - control (bar 14 of 20)
   * - top's bench, before
     - 11
     - 25 of 30
     - 18 of 20
   * - partition's bench
     - 8
     - 27 of 30
     - 18 of 20

With the top's bench added as an extra bench the counts stay at 27 of 30 and 18
of 20, so the top's bench catches nothing that the partition's bench misses.
Three mutants were caught only after tests aimed at them: 0 (the detector's
distance in the flags of columns 0 and 1) needed the new case ``checker_starts``,
a full-range checkerboard over the first columns of every stripe; 22 (the open
line's count cleared in ``READING``) raises ``line_ready`` a few cycles late and
is caught by the four-cycle check; 15 (stage 2's stored ``left`` flag stuck at
1) is caught by the noise on the neighbours' unused words.

Coverage with the new main bench (``--only design,bench,coverage``) passes at
98.98% of lines and 98.01% of branches, and the partition's bench alone reaches
the same.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no port shows it
   * - 4
     - ``write_pointer[1]`` stuck at 1 in one entry's write enable
     - The entry is also written two words early, which harms only a word still
       unread 30 words back. The writer sees reads through a two-flop synchronizer,
       so it counts at least two words more than are unread once reads run, and
       before reads start the write after 31 words overflows. A write with 30
       unread words therefore comes only with an overflow, and the buffer is then
       drained.
   * - 8
     - lane reset synchronizer into the core side bypassed
     - The core side leaves a lane reset two cycles early but waits in
       ``DRAINING`` for the lane side's acknowledge, which is unchanged.
   * - 21
     - ``step_word`` reads the head entry at even pointers
     - It matters only when a word that is not a line start is popped with no line
       open. The lane side writes whole lines only, and a release pops exactly 240
       words, so the buffer never holds such a word.
   * - 98 (control)
     - stage 2's ``read_enable`` not reset
     - One read of address 0 after reset, which no row uses, because the first
       line of a field uses no memory contents.
   * - 105 (control)
     - ``!head_line`` stuck at 1 in ``line_ready_next``
     - It matters only when the word after a popped line start is itself a line
       start, which the lane side never writes.

Survivors at the top
--------------------

The top's sign-off in run top-release drew 30 mutants and 20 in control logic and
caught 26 and 18 with the top's bench. These six survived. None changes what a port
shows in functional mode, so none has a test of its own.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no port shows it
   * - 0
     - ``|lanes_ready`` stuck at 1 in the deskew's ``discard``
     - With no lane ready, ``stray_line`` and ``field_seen`` are 0 and the window
       counter is cleared, so the only new flush comes in the one cycle in which the
       counter still reads an expired window. That flush lands while every lane is
       already discarding up to its next field start.
   * - 10
     - ``u_exchange2.eastward_data_out`` not reset
     - The word is read only with its valid bit, which is reset.
   * - 13
     - first flop of partition 3's lane reset synchronizer into the core clocked on
       the falling edge
     - The read side leaves a lane reset half a cycle earlier, and then waits in
       ``DRAINING`` for the lane side's acknowledge, which is unchanged.
   * - 32
     - partition 3's ``row_count`` not reset
     - Every field's first line loads row 0 from its field marker before any row
       number is used.
   * - 96 (control)
     - ``line_flush[1]`` stuck at 0 in partition 1's ``row_count`` enable, so flush
       lines count rows
     - A flush line is always followed by a field's first line, because field timing
       releases data only inside a field that it took on a field start seen on all
       four lanes. That line loads row 0 from its field marker, so the extra counts
       never reach ``out_row``.
   * - 97 (control)
     - ``~test_mode`` stuck at 1 in an SRAM wrapper's read enable
     - It changes the memory only while ``test_mode`` is 1. The functional runs hold
       it at 0, and the scan shift check does not capture through the memories.

Release 1.1
-----------

The sign-off of release 1.1's ECO (``signoff/mahogany_ffc_eco1.toml``, run
eco1-resets) draws its mutants from the patched RTL and runs them against the
ECO's bench, twelve grouped runs with the cut-field and reset tests. It caught 27
of 30 and 18 of 20 in control logic (1.0: 26 and 18). Mutant 32 of release 1.0
(partition 3's ``row_count`` not reset) is not among the survivors. Four of the
survivors are release 1.0's, under new numbers:

.. list-table::
   :header-rows: 1

   * - release 1.1
     - release 1.0
     - change
   * - 0
     - 0
     - ``|lanes_ready`` stuck at 1 in the deskew's ``discard``
   * - 10
     - 10
     - ``u_exchange2.eastward_data_out`` not reset
   * - 13
     - 13
     - first flop of partition 3's lane reset synchronizer into the core clocked
       on the falling edge
   * - 97 (control)
     - 96
     - ``line_flush[1]`` stuck at 0 in partition 1's ``row_count`` enable
   * - 98 (control)
     - 97
     - ``~test_mode`` stuck at 1 in an SRAM wrapper's read enable

The cut-field runs end fields at every point of a line and after them send the
flush lines, so they were expected to catch the ``line_flush[1]`` mutant. They
do not, for the reason in the table above: the cut lines and the flush lines are
followed by the first line of a new field, which loads row 0 from its marker.

What failed or was not checked
------------------------------

- Nothing failed. The eight runs pass on the RTL and on the copy of the RTL that
  the mutant check builds.
- Power and gatesim need the routed partition. A full sign-off run of the
  partition of stripe-ecoskew2 with the new bench passed both (gatesim 16 of 16)
  and every other check but ``record``::

     fail power_mw: 68.488, recorded as 71.7 (within 1.43)

  The workload is now ``test=workload`` of the partition's bench (stripe 1, lanes
  at -120 ppm, within 1% of the signed-off lane period) in place of the top's
  workload at ``dut.u_stripe0``. The partition's figures, and the top's, which
  count the partition's power four times, were recorded again (68.49 mW and
  280.70 mW).
- The partition's bench prints no ``FIGURE`` lines, so the four ``bench_*`` rows
  of ``ffc_stripe`` were taken out of ``runs/signoff.csv``. The top still records
  them.
- The specification's latency table gives 8 cycles from ``line_release`` to
  ``out_pixel``, while its own basis (1 for the buffer read, 1 for the detector and
  2 for each stage) comes to 6, which is what the partition shows. The bench
  checks 6, and the table now gives 6 (45 cycles in all for S = 2).
