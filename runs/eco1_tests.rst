Bench runs for whole lines after an error
=========================================

Release 1.1 keeps every line on the column-driver bus whole after an error. A field
that an error ends inside its lines stops at a line boundary, and the lines it sent
are a prefix of the model's output for the undisturbed field. Only the last of them
may differ from the model, and only in the stripes whose own lane failed while that
line was on the bus. An error during the flush lines cuts nothing. The top's bench
(``tb/ffc_tb.sv``) now checks this in every run, and six new runs place faults where
the rule has something to decide. The patched RTL is ``rtl/`` with
``eco/rtl.patch`` applied. Its formatter changed once while these runs were made. The
results below are on the later copy and were the same on the earlier one.

Bus monitor
-----------

The monitor samples the bus on every falling edge of ``core_clk`` in every run,
disturbed fields included. It checks that:

- ``col_valid`` is high for exactly 480 consecutive cycles in each line,
- ``col_line`` comes with column 0 and in no other cycle, and ``col_field`` only with
  ``col_line``,
- every output is low while ``core_rst_n`` is low (a line cut by a core reset closes
  its field),
- every line belongs to a field that the run expects and matches the model's line.

A run that disturbs a field declares it with ``expect_disturbed(slot, lanes, column)``.
The monitor then accepts any number of its lines, from none to all, and judges each
line when the next one starts or the field closes. Every line but the last must match
the model, keep its boundary pair sums and meet the latency limit. In the last line of
a field that ended early, the stripes in ``lanes`` may differ from ``column`` on. A
field sent whole must match in every line. ``end_disturbed`` closes the field before
the next one can reach the bus, so any later line is outside an expected field.

The earlier bench checked nothing while a disturbed field was on the bus and let lines
of a dropped field through before the next field. Both allowances are gone. The
existing error and reset episodes now declare their disturbed fields, and every
disturbed field runs with its own settings. ``lane_errors`` judges its longer
field against a new case, ``errors_long`` (four rows on the lanes, a three-line field).

Placing a fault
---------------

The cycle in which the deskew finds an error is not visible at the ports, so the
placed runs aim at it. Bus line 2 of a 7-line field leaves while input line 5 is read.
Its start is predicted from the start of bus line 1 and the spacing of the last lane's
word 0 in input lines 4 and 5, which holds to about one core cycle. The fault is placed
ahead of the aimed column by its lead:

.. list-table::
   :header-rows: 1

   * - fault
     - stimulus
     - lead (core cycles)
     - basis
   * - lane reset
     - ``laneK_rst_n`` low for 100 ns
     - 4.5
     - interface, found after the fourth core edge that follows the fall
   * - marker
     - ``laneK_valid`` low for one word
     - 7
     - estimate of the wait for a lane edge, the edge that takes the gap and the crossing
   * - overflow
     - lane clock at eight times its rate
     - 9
     - estimate, the buffer fills in about 7 cycles before the crossing
   * - underflow
     - lane clock stalled after word n - 1 to the end of the field
     - by word
     - the read of word n fails about 2n - 5 cycles after column 0 leaves

Just before column 0 means column -4 for a lane reset and -12 for a marker error and an
overflow, whose crossing time is not given. For an underflow it means a stall after
word 0, which fails near column -3. The middle is column 240 and the last column is
479. An underflow cannot be placed there, because the read of a line ends about six
cycles before its last column leaves, so its latest aim is column 473 (a stall after
word 238). A fault aimed before column 0 must leave 2 lines on the bus, both equal to
the model. A fault aimed later must leave 3, and in the third the failed stripe may
differ from 16 columns ahead of the aim.

Runs
----

The lanes run at -100, +150, -250 and +60 ppm with line starts at 0, +2, -1.5 and +1
words. Every episode is followed by a clean 3-line field against the model, with
``ERROR`` clear after it.

.. list-table::
   :header-rows: 1

   * - run
     - faults
     - ``ERROR`` expected
     - simulated
   * - ``test=cut_skew``
     - lane 3, 1 and 0 late by at least 12, 16 and 24 words from input line 5 on
       (12.84, 16.64 and 25.11 measured), and lane 2 with ``laneK_valid`` low from
       word 120 of input line 5 to the end of the field
     - at least one ``OVERFLOW`` bit, of the early lanes only, then ``MARKER[2]``
     - 294 us
   * - ``test=cut_overrun``
     - row 7 of a 7-line field sent one line period late, during the flush lines,
       then a field start in place of input line 5. The field that starts there must
       not reach the bus
     - ``OVERRUN``
     - 157 us
   * - ``test=cut_lane_reset``
     - lane reset on lanes 0 and 2, at each of the three aims
     - ``LANE_RESET[k]``
     - 440 us
   * - ``test=cut_marker``
     - one word of valid low on lanes 0 and 3, at each aim
     - ``MARKER[k]``
     - 440 us
   * - ``test=cut_overflow``
     - fast lane clock on lanes 0 and 1, at each aim
     - ``OVERFLOW[k]``
     - 440 us
   * - ``test=cut_underflow``
     - stalled lane clock on lanes 0 and 2, at each aim
     - ``UNDERFLOW[k]``
     - 440 us

A lane that stops in mid-line has ``laneK_valid`` low inside a line, which the
interface makes a marker error, so that episode expects ``MARKER[2]`` and no overflow.
Each episode prints one line, for example::

   EPISODE cut_marker 1: lane 0 valid low for one word, aimed in the middle of bus line 2 (column 240), placed at column 235.8; bus: 3 of 7 lines, field ended early; ERROR 0x00100

Results
-------

Each run was built once for each RTL and run at seeds 1 and 2, with the same results
at both seeds. A run takes 0.4 to 4.5 s of wall time, and the six new runs take 17 to
20 s together. A build takes about 2 minutes on an idle host.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.0
     - first patch
     - release 1.1 patch
   * - ``workload``, ``skew``, ``skew_mirrored``, ``latency``, ``boundary``, ``ahb``,
       ``reset_core``, ``reset_fabric``, ``reset_all``
     - pass
     - pass
     - pass
   * - ``lane_errors``
     - fail, 15 errors
     - pass
     - pass
   * - ``reset_lane``
     - fail, 18 errors
     - pass
     - pass
   * - ``cut_skew``
     - fail, 15 errors
     - fail, 1 error
     - pass
   * - ``cut_overrun``
     - fail, 7 errors
     - pass
     - pass
   * - ``cut_lane_reset``
     - fail, 36 errors
     - pass
     - pass
   * - ``cut_marker``
     - fail, 33 errors
     - pass
     - pass
   * - ``cut_overflow``
     - fail, 33 errors
     - pass
     - pass
   * - ``cut_underflow``
     - fail, 39 errors
     - pass
     - pass

The first patch held every partition's flush to the end of the read. The release 1.1
patch (``eco/rtl.patch``) flushes a partition whose own buffer or lane failed at once,
after the miss below. Its column comes from the same runs at seeds 1 and 2 with the
bench of ``eco/bench.patch``, which also holds the reset runs of
``runs/eco1_resets.rst``.

Release 1.0 sends the rows still in the pixel path after an error, 5 or 6 lines of 7
where the patched RTL sends 2 or 3, and the extra rows differ from the model in every
stripe. The first errors of each run:

.. code-block:: text

   lane_errors     ERROR 38098.554 ns field errors_first line 0 stripe 0: 8 columns differ from the model, first column 188 (expected 50, seen 100)
   reset_lane      ERROR 29087.000 ns field clean_steps line 1 stripe 1: 384 columns differ from the model, first column 96 (expected 120, seen 119)
   cut_skew        ERROR 29615.170 ns field cut_mixed line 2: latency 13881.9 ns over the limit of 13754.0 ns
   cut_skew        ERROR 51253.440 ns field cut_mixed line 5 stripe 3: 370 columns differ from the model, first column 1 (expected 500, seen 496)
   cut_overrun     ERROR 133170.477 ns field cut_mixed line 4 stripe 0: 53 columns differ from the model, first column 8 (expected 735, seen 788)
   cut_lane_reset  ERROR 51253.440 ns field cut_mixed line 5 stripe 0: 475 columns differ from the model, first column 0 (expected 899, seen 786)
   cut_marker      ERROR 51253.440 ns field cut_mixed line 4 stripe 0: 51 columns differ from the model, first column 8 (expected 735, seen 788)
   cut_overflow    ERROR 51253.440 ns field cut_mixed line 4 stripe 0: 51 columns differ from the model, first column 8 (expected 735, seen 788)
   cut_underflow   ERROR 51253.440 ns field cut_mixed line 5 stripe 0: 478 columns differ from the model, first column 2 (expected 327, seen 187)

On the patched RTL every placed fault left the number of lines aimed for, and the
field start inside ``cut_overrun`` was dropped as the interface requires.
No episode on the patched RTL used the allowance of the last line, because the failed
stripe matched the model there as well. Release 1.0 does use it, for example
``field cut_checker last line 5 stripe 3: 234 columns differ from column 246 on, after
a fault of lane 3``, but its earlier lines fail.

Miss on the first patch
-----------------------

Episode 1 of ``cut_skew`` failed on ``ERROR``. Lane 1 starts input lines 5 and 6 of
``cut_checker`` 16.64 words after lane 2. The bus carries lines 0 and 1, both equal to
the model, and then rests, which is correct. ``ERROR`` then reads::

   ERROR 115363.300 ns ERROR 0x0004d after lane 1 late from input line 5 on, 16.64 words of skew, 0x00000 required within 0x0000d

That is ``OVERFLOW`` of lanes 0, 2 and 3 with ``UNDERFLOW[2]``. Release 1.0 gives
0x0000d for the same episode. We swept the skew in an uncommitted copy of the run, as
the first episode after start-up, from 14.8 to 19.2 measured words:

.. list-table::
   :header-rows: 1

   * - late lane
     - ``UNDERFLOW[2]`` set
     - only overflow bits set
   * - 1
     - 17.21 words
     - 15.21, 16.21, 18.21 and 19.21 words
   * - 3
     - 16.84 words
     - 14.84, 15.84, 17.84 and 18.84 words

The underflow appears only in a window less than a word wide. Lane 2 is the earliest
lane and overflows, so the window points at an overflow that reaches the deskew around
the release of input line 5, where the patched deskew holds the flush for the read. The specification states that a partition whose
own buffer failed stops reading, and that further reads would report an underflow that
did not happen. For skew beyond the margin it names only ``OVERFLOW``. The run
kept its check. The cause was in the patch: a partition ignores its own error flag
in the cycle of a release, and the first patch also held that partition's flush, so
it read on from its emptied buffer. The release 1.1 patch flushes such a partition at
once, as release 1.0 did, and the episode passes at both seeds (design review R3-11).

Monitor seen to fail
--------------------

Release 1.0 fails the monitor's model comparison in eight runs, as listed above. The
shape rules were seen to fail on a copy of the patched RTL in ``/tmp``, not committed,
whose top was wrapped to corrupt the bus in the third line of ``test=workload``:

.. list-table::
   :header-rows: 1

   * - corruption
     - first error
   * - ``col_valid`` low in the last column
     - ``col_valid high for 479 cycles in a line``
   * - ``col_line`` in column 5
     - ``col_line or col_field in cycle 6 of a line``
   * - ``col_field`` in column 7
     - ``col_line or col_field in cycle 8 of a line``, ``col_field without col_line``
   * - one bit of stripe 1 inverted
     - ``field workload line 2 stripe 1: 1 columns differ from the model``
   * - ``col_data`` high during a core reset (``test=reset_core``)
     - ``col_valid 0, col_line 0, col_field 0, col_data ffffffffff while core_rst_n is low``

A lane reset in the read of a field's last line
-----------------------------------------------

Design review R3-1 had no run until ``test=cut_last_read`` was added after release
1.1 was signed off. Its disturbed field (``cut_last``) has six lines, so the input
line that the partitions read while bus line 2 is on the bus is the field's last.
A lane reset on lane 0 and then on lane 2 is placed at column 474.5 and found at the
last column, after the read has ended but before the first flush line is released.
It runs in the cut group of the ECO's bench. ``signoff run --only bench`` on each
RTL (the release 1.0 run from a copy outside the project with ``rtl/`` of release
1.0 and this one test):

.. list-table::
   :header-rows: 1

   * - RTL
     - result
   * - release 1.0
     - fail: ``lane 0 reset, aimed at the last column of bus line 2 (column 479),
       placed at column 474.5: 6 lines sent, 3 expected``, the same on lane 2. The
       flush lines send the rows that the reset damaged.
   * - release 1.1
     - pass: ``disturbed field cut_last: 3 of 6 lines sent, ended early``, with
       ``ERROR`` 0x01000 and 0x04000

``signoff run --only lock,design,bench,gatesim,coverage,mutants,faults`` with the new
run on the ECO's working build (layout of run eco1-resets) passed all seven: bench 20
of 20, gatesim 24 of 24 on both netlists, coverage 99.5% of lines and 98.6% of
branches, mutants 27 of 30 and 18 of 20 with the same five survivors, and faults 2 of
2. The rest of the ECO's sign-off was not run again, since the layout is unchanged.

Not checked
-----------

- An overrun found inside the cut window (review R3-7) is not placed. cut_overrun
  sees the extra line during the flush lines.
- The cycle in which an error is found is not visible at the ports. The placed runs
  check the number of lines sent against the aim. The exact column-0 boundary is not
  probed, and the leads of the marker and overflow faults are estimates.
- Within the last line, a failed stripe may differ from 16 columns ahead of the aim,
  or from column 0 in the unaimed episodes, which is coarser than the interface's rule
  of "from the cycle of the failure on".
- The number of lines sent is not checked for the skew episodes, the lane stop or the
  field start inside a field, only the prefix rule.
- An underflow is not placed at the last column, and an overrun is not placed within a
  line, since it is found at a line start.
- No new run places a core reset, and the reset runs cut no line on the bus, so the
  monitor's handling of a line cut by a core reset has not been exercised.
- The last line of a field that ended early is not held to the latency limit, and
  disturbed fields stay out of the worst-latency figure.
- The lane clock rates that force the overflows and underflows lie far outside the
  lane tolerance. They serve only to place the fault.
- The new runs are not in ``designs/mahogany_ffc.json``, which keeps release 1.0's
  list. Sign-off runs them on the ECO through ``designs/mahogany_ffc_eco1.json``.
