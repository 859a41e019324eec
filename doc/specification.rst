Mahogany-FFC specification
==========================

Mahogany-FFC is the pixel path of the LCoS microdisplay driver. It takes a
1920-column picture as four stripes of 480 columns on four recovered lanes, flags
neighbour pairs whose drive difference would cause a disclination, reduces that
difference in two correction stages, and sends the four stripes interleaved
to the column drivers. It is built in IHP SG13G2 at 115 MHz as a top level
(``mahogany_ffc``) holding four copies of one hardened partition (``ffc_stripe``),
one per stripe. Ports, registers, the lane and output protocols and error recovery
are given in ``interface.rst``. This document covers the design behind them.

Data flow
---------

Each partition owns one stripe. Its units, in pipeline order:

- ``ffc_lane_capture`` takes the 20-bit lane word with its valid, line and field
  markers on the lane clock, counts the words of each line and checks the marker
  order.
- ``ffc_elastic_buffer`` holds 32 entries of 22 bits (two drive levels, line and
  field markers) in flip-flops. A word is written into its entry on the lane edge
  that captures it from the pins, through a clock gate per entry, so the data path
  has no separate capture register. Both pointers cross as 6-bit Gray code through
  two-flop synchronizers. ``line_ready`` is raised as soon as the first word of the
  next line is visible to the core, found from the occupancy against the unread
  words of the current line.
- ``ffc_detector`` flags the pairs of the row it holds (see `Flags`_).
- ``ffc_stage``, S copies, each correcting the flagged pairs once. S is set by
  ``ffc_pkg::STAGES`` and is 2 (see `Number of stages`_).
- ``ffc_sram_2p`` wraps one ``RM_IHPSG13_2P_512x32_c2_bm_bist`` for the detector and
  for each stage, so a partition holds S+1 = 3 SRAMs and the block twelve.
- ``ffc_exchange`` sends the edge values of every unit to the neighbouring
  partitions between lines and collects theirs.
- ``ffc_stripe`` is the partition itself.

The top contains:

- ``ffc_deskew``, which waits for ``line_ready`` from all four partitions and then
  releases one line to all four on the same core cycle, after the prefill.
- ``ffc_boundary_exchange``, one copy per stripe boundary, passing the exchange
  words through one register each way.
- ``ffc_formatter``, which rounds each pixel to 10 bits, interleaves the four
  stripes bit by bit onto ``col_data`` and checks that the stripes agree in row
  number and markers.
- ``ffc_field_timing``, which counts the lines of a field, issues the S+1 flush
  lines after its last line, applies new settings at a field start and keeps the
  status.
- ``ffc_ahb_regs`` (AHB-Lite slave and registers, on ``ahb_hclk``) and
  ``ffc_handshake``, the request and acknowledge handshake that carries settings to
  the core and status back.

Kit cells appear in the RTL only inside the wrappers ``ffc_clock_gate``,
``ffc_sync`` and ``ffc_reset_sync``, and the SRAM only inside ``ffc_sram_2p``.

Number of stages
~~~~~~~~~~~~~~~~

S may be 2 to 4, and we choose the value that comes nearest 78,000 placed cells for
the block (17,000 a partition and 10,000 at the top). The first synthesis with
S = 3 gave 46,118 cells a partition, so four partitions alone came to 184,472
cells. Its parts were:

.. list-table:: First synthesis of a partition, S = 3
   :header-rows: 1

   * - unit
     - cells
   * - ``ffc_stage``, each
     - 13,890 (1,522 flip-flops)
   * - ``ffc_detector``
     - about 1,600
   * - ``ffc_exchange``
     - about 1,100
   * - ``ffc_elastic_buffer``
     - about 2,600

A stage costs about 56,000 cells across the block, so S = 2 comes nearest the
target. The RTL of run stripe-s2 synthesizes to 40,227 cells a partition at
S = 2, which with the top's 2,275 cells gives about 163,000 for the block.

This is still about twice the plan, but within the partition's sign-off ceiling
of 70,000 cells. Most of it is in the stages, because every vertical and
horizontal step computes all of its clamp terms in parallel to keep each loop
to one cycle (see `Order of operations in a stage`_). With two stages the
latency limit also has more room (see `Latency`_).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - func period
     - shift period
     - setup uncertainty (func, shift)
     - used in
   * - ``core_clk``
     - chip PLL, 115 MHz
     - 8.695 ns
     - 40 ns
     - 0.261 ns, 1.2 ns
     - top and every partition
   * - ``lane0_clk`` .. ``lane3_clk``
     - receiver clock recovery, 54 MHz +/-300 ppm
     - 18.513 ns
     - 40 ns
     - 0.741 ns, 1.6 ns
     - lane K feeds partition K only (``lane_clk`` there)
   * - ``ahb_hclk``
     - fabric, 50 MHz
     - 20.0 ns
     - 40 ns
     - 0.6 ns, 1.2 ns
     - top only

The lane period is constrained at its fast limit (+300 ppm). The slow limit
(18.524 ns at -300 ppm) sets the buffer budgets below. Setup uncertainty is 3% of
the period (4% on the lane clocks for recovered-clock jitter), and hold
uncertainty is 0.05 ns on every clock. All clocks are asynchronous to each other,
and none is divided or generated.

Resets
~~~~~~

Every domain has its own active-low reset. The core and lane resets are asserted
asynchronously and released through ``ffc_reset_sync`` in their own domain. The
core reset is synchronized once at the top and reaches the four partitions
through one fan-out register per partition, all of equal depth, so every
partition leaves reset on the same cycle. Lane K's reset is synchronized inside
partition K. ``ahb_hresetn`` is used directly, because the bus releases it on a
clock edge and a transfer in the first cycle after it rises must be accepted.

The core reset clears both sides of every elastic buffer at once, and each lane
side leaves it on its own clock after the read side, so both Gray pointers restart
from zero together. A lane reset clears only lane K's capture, which stops writing
in the cycle that the reset is asserted and leaves reset ready for a field start.
Neither pointer is reset by it, so the write pointer, which the core samples, only
ever moves one step at a time. The read side learns of the lane reset through a
two-flop synchronizer (``u_lane_running``), so no core register samples logic that
the lane reset clears. It keeps the buffer's words, ``line_ready`` and ``line_first``
up to the fifth ``core_clk`` edge after the fall, so that a release which the deskew
decided before it found the reset still loads its row from them. From that edge
until the second edge after the reset rises, the read pointer follows the
synchronized write pointer, which empties the buffer with no flush handshake. The
read pointer can move several steps at once there. The lane side's synchronizer of
the read pointer is cleared only by the core reset and may catch a torn value
during the move, but the capture is held in reset and does not use it. The move
ends at least 39 ns before the reset can end, so the synchronizer holds the settled
value from the first lane edge after the reset rises, which is two edges before the
capture's first write. The same holds when the lane clock stops during the reset,
because both synchronizers then take their first two edges together. Every
handshake that a lane reset clears therefore ends under the reset.

The fabric and the core see each other's reset the same way, through a two-flop
synchronizer on their own clock, so neither domain's reset clears a register that
the other domain samples. The word in flight in a handshake is held in a register
that no reset clears, so a reset never changes it while the other side may be
loading it. A reset of one domain alone then has these effects:

- Core reset. The deskew, field timing, pixel path and every buffer's read side
  restart. The lanes discard words until the next field start, and the core takes
  no field until a copy of the settings has arrived.
- Lane K reset. Lane K's capture and write side restart, all four buffers are
  emptied, and every lane waits for the next field start (the same recovery as
  after a lane error). A lane reset that lies inside a core reset is reported
  only as ``CORE_RESET``.
- Fabric reset. The registers return to their reset values. The core keeps its
  present settings until the reset values arrive through the handshake, and they
  take effect at the next field start. Because ``CONTROL.ENABLE`` resets to 0, the
  core stops taking fields from then on until software sets it again.

The minimum low time of a reset must cover at least three cycles of every clock
that it clears, including the other domain's synchronizer. For the core reset this
is three fabric cycles (60 ns), and 100 ns is specified. A lane reset must also
outlast the read side's emptying of the buffer, which ends by the sixth
``core_clk`` edge after the fall, the seventh when ``u_lane_running`` resolves late
(60.9 ns), so that the read pointer has settled before the lane side's
synchronizer samples it for the capture.

A lane reset also starts a flush of the other three buffers, which it does not
clear. Their captures discard words from the flush request until the acknowledge
has crossed back and the request has fallen again. The request rises on the sixth
``core_clk`` edge after the fall, and the handshake passes two synchronizers on
each clock, so those captures take a field start again at most 11 core cycles and
10 lane cycles after the fall (280.9 ns with every synchronizer late and the lanes
at -300 ppm). Lane K takes a start two lane cycles after its reset rises at the
earliest (37.0 ns), and the other lanes may present that start eight words
(148.2 ns) before it. The flush is therefore over in time when the reset lasts at
least 280.9 + 148.2 - 37.0 = 392.1 ns, and 400 ns is specified. A lane reset that
falls while the core is in reset starts no flush, and 100 ns is enough for it.
Between fields the buffers are empty, so the flush has no words to drain. A lane
reset found while the partitions read a data line holds the flush until the read
ends, at most 479 core cycles, which the blank lines before the next field start
cover.

The fabric reset clears the ``ahb_hclk`` domain and both sides of the handshakes,
the core side through a two-flop synchronizer, so
three ``ahb_hclk`` cycles are enough. Every count of edges through a two-flop
synchronizer in this section and in the interface is one edge longer when the
synchronizer resolves late.

At the partition's ports every control output rests at 0 while ``core_rst_n`` is
low and in the first core cycle after it rises: ``line_ready``, ``line_first``, the
four error flags, ``out_valid``, ``out_line``, ``out_field``, both exchange valid bits
and both exchange words. Under ``lane_rst_n``, ``err_overflow``, ``err_underflow`` and
``err_marker`` report no event that the lane samples after the fall (an overflow or
marker error sampled before it can still show up to three core edges later), and
``err_lane_reset`` pulses on the third ``core_clk`` edge after the fall when the core
is out of reset. A lane reset that falls while ``core_rst_n`` is low gives no pulse.
``line_ready`` and ``line_first`` keep their values up to the fifth edge after the
fall and rest at 0 from then until the lane writes again. The partition's bench
checks these in its reset runs.

Modes
~~~~~

The two timing modes are ``func`` and ``shift`` (scan shift with every clock at
25 MHz). ``test_mode`` and ``scan_en`` are held by case analysis, both 0 in
``func`` and both 1 in ``shift``. With ``test_mode`` at 1:

- the reset synchronizers are bypassed,
- every clock gate is enabled by ``scan_en``,
- both memory enables of every SRAM are held low,
- each partition's core reset comes straight from the ``core_rst_n`` pin through a
  multiplexer placed after the last fan-out register, so that shifting data through
  the fan-out registers never resets a partition.

The correction
--------------

``model/ffc_model.py`` is the bit-exact definition. The text below states the
same rules.

Values and thresholds
~~~~~~~~~~~~~~~~~~~~~

A 10-bit drive level L enters the pixel path as the 12-bit value ``L << 2``, in
quarter levels. The horizontal and vertical thresholds Th and Tv are 12-bit
values in the same unit. A pair (a, b) is flagged when ``|a - b| > T`` on the
detector's values. Its excess is ``e = |a - b| - T`` on the present values, and a
step acts only on a flagged pair with ``e > 0``. Flags are formed once, by the
detector, and travel with the row.

Rows and units
~~~~~~~~~~~~~~

Every unit delays a row by one line. In each line a unit receives row n (the
arriving row A) and emits row n-1 (the held row H), one column per core cycle.
A row leaves a unit with its flags and with a preview, which is the value of the
pixel below it (row n) as that unit sent it. An inner edge pixel is column 479 of
stripes 0 to 2 or column 0 of stripes 1 to 3 (picture columns 479, 480, 959, 960,
1439 and 1440). Column 0 of stripe 0 and column 479 of stripe 3 are ordinary
pixels without a neighbour on that side.

Flags
~~~~~

When it emits H, the detector forms for every column c:

- ``right[c] = |H[c] - H[c+1]| > Th`` for every column with a neighbour to the
  east. At column 479 of stripes 0 to 2 the neighbour is column 0 of the next
  stripe, taken raw from the exchange.
- ``left[c]`` for column 0 of stripes 1 to 3 only, by the same rule against
  column 479 of the stripe to the west. Both sides of a boundary therefore hold the
  same flag for the boundary pair.
- ``down[c] = |H[c] - A[c]| > Tv``, and 0 on a flush line.

The detector's preview is the raw value ``A[c]``. The detector moves nothing.

Pair arithmetic
~~~~~~~~~~~~~~~

Every step moves the two pixels of a pair by the same amount m toward each other,
the lower one up and the higher one down, with ``m = min(e // 2, clamps)`` and no
move when ``m <= 0``. Moving both pixels by m keeps the pair's sum, and with
``m <= e // 2`` they never cross. Two functions give the clamps::

   room(p, n, L, up)   = n - p + max(L, |p - n|)
   room(p, n, L, down) = p - n + max(L, |p - n|)
   reserve(u, l)       = max(0, Tv - |u - l|) // 2

``room`` is the largest move of pixel p that keeps ``|p - n|`` within
``max(L, |p - n|)``. ``reserve`` applies to a vertical pair with upper pixel u and
lower pixel l, and splits the pair's headroom between two units. The unit that
emits u keeps its later moves of l within ``reserve(u, l)``. The unit below, which
receives u together with l as its preview, keeps u within
``room(u, l, Tv - reserve(u, l), ...)`` against that preview.

Each pixel of the arriving row has an allowance, which is the move it may still
make without growing its pair with the row above. It is set to
``reserve(H[c], A[c])`` right after the vertical step at column c, reduced by every
later move of ``A[c]`` in the same stage, and stored with the row. In the first row
of a field it is 4095 (no limit).

The clamp against the row below is::

   below(x, dir) = room(A[x], P[x], Tv - reserve(A0[x], P[x]), dir)

where P is the preview that came with A and A0 is A as received. When the unit
above sent A on a flush line, A has no preview and the clamp does not apply.

Order of operations in a stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In each line a stage does the following, in this order.

#. Boundary correction of the held row, at line start. For each inner boundary
   with pixels a (column 479 of stripe k) and b (column 0 of stripe k+1), flagged
   and with ``e = |H[a] - H[b]| - Th > 0``, each side computes the permitted move of
   its own pixel x in its direction::

      r(x) = min(allowance[x],
                 room(H[x], H[x'], Th, dir),
                 room(H[x], PH[x], Tv - reserve(H[x], PH[x]), dir))

   Here x' is the inner neighbour of x (column 478 or 1 of its stripe) and PH is
   the preview that came with H. The last term is dropped when H has no preview.
   The two sides exchange r, and both apply ``m = min(e // 2, r(a), r(b))`` and
   subtract m from both allowances. Because both sides use the same values and the
   smaller limit, the pair's sum is kept.

#. For t = 0 to 482 in every stripe, one cycle each:

   a. Vertical step at column c = t (for t < 480) on the pair ``(H[c], A[c])``,
      when ``down[c]`` is set, c is not an inner edge pixel and ``e > 0``. The
      clamps are ``allowance[c]``, the room of ``H[c]`` against ``H[c-1]`` and
      ``H[c+1]``, the room of ``A[c]`` against ``A[c-1]`` and ``A[c+1]`` (each
      only within the stripe), and ``below(c)``. ``H[c]`` is then final and is
      emitted, with ``A[c]`` after this step as its preview. The allowance of
      ``A[c]`` becomes ``reserve(H[c], A[c])``.
   b. Horizontal step on the arriving row's pair (p, q) = (t - 3, t - 2), for
      3 <= t <= 481, when ``right[p]`` is set, neither p nor q is an inner edge
      pixel and ``e > 0``. The clamps are ``allowance[p]``, ``allowance[q]``, the
      room of ``A[p]`` against ``A[p-1]`` and of ``A[q]`` against ``A[q+1]``
      (within the stripe), ``below(p)`` and ``below(q)``. Both allowances are
      reduced by m.

#. A becomes the held row, with its flags and allowances.

On a flush line there is no arriving row. The held row gets its boundary
correction and is emitted without a preview, and nothing is kept. In the first
line of a field there is no held row. Nothing is emitted, no memory contents are
used, and the arriving row's allowances are 4095.

The vertical step at c uses the result of the step at c-1 (its clamps against
``A[c-1]`` and ``H[c-1]``), and the horizontal step on (p, q) uses the result on
(p-1, p). Both are one-cycle loops. The horizontal step runs three columns behind
the vertical one, so ``A[q+1]`` has had its vertical step a cycle before pair
(p, q) reads it.

Output rounding
~~~~~~~~~~~~~~~

The last stage's 12-bit value v is rounded to 10 bits half to even. The result is
``v >> 2``, plus 1 when the two fraction bits are 11, or 10 with an odd result,
saturated at 1023 (never reached, since moves stay between the two values of a
pair). Each output pixel is therefore within half a level of its 12-bit value, and
the sum of a pair of output pixels is within one level of the pair's 12-bit sum.
For example, 100 and 201 with Th = 50 levels are moved to 125.5 and 175.5 and
leave as 126 and 176.

Guarantee
~~~~~~~~~

In every stage the field sum is kept, and no pair's difference grows beyond
``max(T, d)``, where d is its difference at the stage's input. This covers
horizontal pairs, vertical pairs within the rows a stage holds, pairs with the row
below and pairs across a stripe boundary. It holds because every move is clamped
against the present value of every neighbour of the moved pixel:

- Neighbours in the same row and stripe are clamped by ``room`` directly. A
  neighbour that moves later is clamped against the moved pixel in its own step.
- The pixel above has already left the stage. Its pair is covered by the
  allowance, which keeps the difference within ``|u - l| + reserve(u, l) <= Tv``
  when the pair starts within Tv, and allows no move otherwise.
- The pixel below is still being moved by the unit above. This stage keeps the
  pair within ``Tv - reserve`` against the preview, and the unit above moves the
  lower pixel by at most the reserve after sending the preview, so the pair stays
  within Tv. When the pair starts above Tv, the reserve is 0 and the preview is
  exact.
- An inner edge pixel is moved only by the boundary correction, with the same
  limit on both sides and with the inner neighbour, allowance and preview as
  clamps, so no unit moves an edge pixel on an old copy of its neighbour.

``model/check_properties.py`` checks the field sum and this bound on random fields
for every stage. It fails, as it must, when the unit below is given the whole
threshold against the preview (``--full-share``).

Cost of the guarantee
~~~~~~~~~~~~~~~~~~~~~

- Pairs that include an inner edge pixel are not corrected as pairs of their own.
  These are the vertical pairs in the six edge columns and the horizontal pairs
  (478, 479) and (0, 1) beside each inner boundary. Their difference changes only
  when the boundary correction moves the edge pixel.
- A clamp can leave part of an excess. The next stage may take more of it, but a
  pair whose neighbours hold it in place keeps its excess through every stage.
  Rows of 1000, 1000, 800 and 700 levels with T = 100 levels are an example. The
  pair (1000, 800) is flagged, but moving 800 up would grow the pair with 700, so
  the field leaves unchanged.

Row processing and memories
---------------------------

Every cycle of a line, one column of each stripe moves through every unit in
lockstep. Each unit keeps one row in its SRAM, at the address of its column (480
of 512 words). A stage's word holds the value (12 bits), the ``right``, ``down``
and ``left`` flags and the allowance (12 bits), 27 of 32 bits. The detector keeps
only the value and flags. Row numbers and field markers are kept in registers.

A second row is not stored. The row above is needed only to bound later moves of
the held row, and the allowance carries exactly that bound. The preview of the
held row is needed only for the edge pixels and is kept in registers.

The SRAM is 685.49 x 219.77 um with every signal pin on its south edge on Metal2.
Port A writes and port B reads. The macro has no collision handling, so the read
address always runs at least two columns ahead of the write address. Clock to
output is 6.6 ns at the slow corner, so ``B_DOUT`` goes straight to a flip-flop
placed beside the pins. Input hold is up to 1.05 ns at slow and 0.40 ns at fast,
fixed with delay cells at the pins. ``A_DLY`` and ``B_DLY`` are tied to 1, the BIST
inputs are inactive and the bit mask is all ones.

Boundary exchange
~~~~~~~~~~~~~~~~~

After every line, flush lines included, each partition sends toward each
neighbour a burst of ``ffc_pkg::XCHG_WORDS`` = 1 + 3S = 7 words of 12 bits with a
valid bit, in this order:

#. the detector's arriving-row edge value, raw,
#. for each stage 1 to S, the arriving-row edge value, its permitted upward move
   and its permitted downward move.

A neighbour uses these words at its next line start, when the arriving row has
become the held row. Outputs toward the outer edge of stripes 0 and 3 stay 0.
``ffc_boundary_exchange`` passes each word through one register each way, so a
word arrives one cycle after it leaves, and each boundary needs 13 wires each
way.

The next release comes no sooner than ``ffc_pkg::MIN_LINE_CYCLES`` = 504 cycles
after ``line_release``. A unit's line lasts 483 cycles, and the burst leaves in
line cycles 492 to 498, once the last stage's edge values have settled. After
the register the neighbour holds the last word in cycle 500. Each unit makes its
boundary correction in the two cycles after its own words are in, so the last
stage has finished by cycle 502, two cycles before the earliest next release.
Flush lines are issued at that spacing.

Latency and buffer budgets
--------------------------

Prefill
~~~~~~~

A lane at -300 ppm delivers one word every 18.524 ns, and the core takes one every
two cycles (17.39 ns). Word 239 of the last lane must be visible before the core
reads it, so the read of word 0 must follow the moment word 0 became visible by at
least::

   239 x (18.524 - 2 x 8.695) ns = 271 ns = 31.2 core cycles

Both words are seen through the same two-flop synchronizer, and the later one can
take one more core cycle to resolve, so the read of word 0 must come at least 33
core cycles after word 0 of the last lane became visible. The deskew counts
``ffc_pkg::PREFILL_CYCLES`` = 32 cycles once all four ``line_ready`` inputs are
high in its ready register, and then asserts ``line_release`` through the fan-out
register. This puts 33 core edges between the ready register and the pop of word
0, on top of the cycles from visibility to that register. A wait of 28 cycles
underflowed on the slowest lane after line 0 in every field of the testbench
(R2-6 in ``design_review.rst``). A shortfall shows as ``ERROR.UNDERFLOW``.

Latency
~~~~~~~

A row leaves the last stage in the (S+1)th line after its own release. Every
release is timed from the last lane's ``line_ready``, so the S+1 release intervals
add up to the time from the last lane's word 0 of the row's own line to the last
lane's word 0 of the line S+1 later. When lines come without gaps at constant skew,
that is S+1 source line periods. The remaining cycles, up to the end of the first
``col_valid`` cycle, must fit in 48. Flush lines come at 504 cycles, shorter than a
source line (511.0 to 511.3 cycles), so the last rows of a field leave earlier than
that.

The parts below are planned where the RTL does not fix them.

.. list-table:: Latency beyond S+1 line periods, S = 2
   :header-rows: 1

   * - part
     - core cycles
     - basis
   * - word 0 on the pins to the deskew's ready register (capture edge, Gray
       synchronizer, ``line_ready``)
     - 6
     - planned
   * - prefill, from the ready register to ``line_release``
     - 32
     - ``ffc_pkg::PREFILL_CYCLES``
   * - partition, from ``line_release`` to ``out_pixel`` (1 for the buffer read, 1 for
       the detector and 2 for each stage)
     - 6
     - RTL, checked on every line by the partition's bench
   * - rounding and the formatter register at the pins
     - 1
     - RTL
   * - the first ``col_valid`` cycle, to its end
     - 1
     - RTL
   * - total
     - 46
     - planned
   * - measured, worst line of each of the eleven testbench runs
     - 43.4 to 45.8
     - testbench, with the first cycle added

The same parts come to 48 cycles at S = 3, so two stages also leave room in the
latency. No register may be added on this path, and the last stage's register
drives the formatter register through the rounding alone.

The testbench checks every line of every field against the limit for the
slowest lane of its run (``signoff run signoff/mahogany_ffc.toml --only bench``).
It reads the latency at the clock edge that starts the first ``col_valid`` cycle,
one cycle short of the end point above, so each margin below is one cycle less than
the testbench's. The latency run, with its lanes at +250 to +300 ppm, gives ``FIGURE
latency_cycles``. The reset runs have a lane at -300 ppm and the smallest margin.

.. list-table:: Measured latency
   :header-rows: 1

   * - run
     - slowest lane period (ns)
     - limit (core cycles)
     - worst latency in the testbench (core cycles)
     - margin (core cycles)
   * - latency
     - 18.514
     - 1581.1
     - 1575.6
     - 4.5
   * - reset_core, reset_all
     - 18.524
     - 1581.9
     - 1578.7
     - 2.2

Buffer depth
~~~~~~~~~~~~

The first read follows the capture edge of the last lane's word 0 by about 2
cycles to visibility, the ready register and 33 edges of prefill, 35 to 37 cycles
or 304 to 322 ns. In that time the last lane writes 17 to 18 words. A lane eight
words ahead then holds 25 to 26 words. The writer sees the first read through its own two-flop synchronizer
2 to 3 lane cycles late and writes 2 to 3 more words in that time, so its view
peaks at about 28 to 29 words. After that the core reads faster than the lane
writes, so occupancy falls for the rest of the line. With eight words of skew, 32
entries leave 3 to 4 words of margin (55 to 75 ns).

The testbench runs a 64-line field with lane 0 at -300 ppm and lane 1 at +300 ppm,
once with the slow lane last (``test=skew``) and once with it first
(``test=skew_mirrored``). Each line starts on the lane edge at or beyond eight
nominal words from the other lane's, so every line carries at least eight words of
skew and at most nine. The bench prints the narrowest and widest skew as ``FIGURE
skew_words`` and ``FIGURE widest_skew_words``. It may not reach inside the design,
so ``make buffer-occupancy`` runs the same two tests in a wrapper that reads each
partition's buffer pointers, and fails when a writer's view exceeds 29 words.

.. list-table:: Peak buffer occupancy of the early lane, in words of 32
   :header-rows: 1

   * - run
     - skew (words)
     - writer's view
     - unread
     - core's view
     - margin
   * - skew
     - 8.00 to 8.93
     - 28
     - 27
     - 25
     - 4
   * - skew_mirrored
     - 8.07 to 9.00
     - 28
     - 27
     - 25
     - 4

Every run matches the model with ``ERROR`` clear. With eleven words of skew both
runs still match, but the writer's view reaches 31 words, which the occupancy check
rejects. From twelve words the early lane overflows.

Throughput
----------

Within a line each partition takes one pixel per core cycle, so the four stripes
give 4 x 115 = 460 Mpixel/s. The panel needs 1920 x 1080 pixels x 3 fields x 60 Hz
= 373.2 Mpixel/s. The lanes deliver 4 x 2 x 54 = 432 Mpixel/s within a line, and a
line of 480 cycles takes 94% of a 511-cycle source line. The workload run of the
testbench measures ``FIGURE mpixel_per_s`` 460.0.

Source assumptions
------------------

The budgets above hold only if the source meets these rules:

- each line's 240 words come on consecutive lane cycles,
- all four lanes send the same line timing, apart from up to eight words of skew,
- at least S+1 = 3 blank line periods lie between the last line of a field and the
  first line of the next.

A violation is detected and reported, not absorbed. A gap or a misplaced marker
sets ``ERROR.MARKER``. A field start that the core would take is held until all
four lanes present it, so skew beyond the buffer's margin, about eleven words,
overflows the buffers of the early lanes (``ERROR.OVERFLOW``), and a lane slower than -300 ppm underflows
(``ERROR.UNDERFLOW``). A field that starts before its predecessor's flush lines
end sets ``ERROR.OVERRUN``. Every case then follows the error recovery of the
interface.

On a buffer flush, or on an error of its own buffer, a partition stops reading the
current line. The buffer is emptied behind the read, and further reads would
report an underflow that did not happen.

Errors inside a field
~~~~~~~~~~~~~~~~~~~~~

The column drivers load a whole line before they show it, so a line that ends
early or carries a cut row is a broken row on the panel. The interface therefore
promises whole lines after every error (``interface.rst``, Lines on the bus).
Release 1.0 did not keep that promise. Its deskew flushed every buffer in the cycle
after an error, which ended the read of the current line in all four partitions,
and field timing then drained the pixel path with S+1 flush lines. Those lines
carried the row that the error had cut, whose columns after the error repeat the
last word read, and the rows above it, which had been corrected against it.

Release 1.1 changes two units of the top and leaves the partitions as they are:

- The deskew holds a buffer flush while the partitions read a released data line.
  A register notes that the last release was a data line, and the read is taken
  to last from the release until the spacing counter reaches 480 (line cycle 481
  in the partitions, two cycles after the last pop). The flush then goes out, so a
  partition whose own buffer did not fail reads the whole row. A partition whose
  buffer failed stops at once, because its own buffer empties itself, and one whose
  lane was reset stops on ``err_lane_reset``, before its buffer is emptied. The settle counter restarts on the delayed flush too.
- The deskew marks the field as cut when an error is found from the field's first
  release until its first flush line is released, and at any time on ``MISMATCH``.
  From the next cycle the formatter sends no line whose column 0 comes later, until
  field timing takes the next field. Each line is sent or dropped as a whole by a
  register loaded in its column 0. The flush lines still run and empty the pixel
  path, but their rows are not sent. A line in which the stripes disagree is not
  dropped, because ``MISMATCH`` comes a cycle after the disagreement. Dropping it
  would need the formatter's compare of all four row numbers in front of its
  output registers. In a trial ECO those new loads on the partitions' long
  ``out_row`` nets left 19 antenna violations after the first detailed route, and
  the detailed route after their repair had not converged after 15 minutes.
- An error found after the first flush line is released cuts nothing but a
  ``MISMATCH``, since every row in the pixel path is whole and no row is read.
- After an error no data line is released until field timing takes a new field on
  a field start seen on all four lanes, as in release 1.0, so the lines that the
  held flush leaves ready are dropped by that flush.

The change adds four flip-flops (``data_line``, ``flush_held``, ``cut``,
``passing``) and a few gates. It adds no register to the pixel path, so the
latency is unchanged. The buffers that wait for a held flush keep being read at the
normal rate to the end of the line, so their occupancy never exceeds that of an
undisturbed line. The lane of a failed buffer stops writing at once, as before.
The one loss that remains is in the line on the bus when a lane fails. That lane's
stripe is corrected against rows below that are partly lost, so its columns after
the failure can differ from the model. For ``OVERFLOW``, ``UNDERFLOW`` and a lane
reset those words are gone. For ``MARKER`` the words before the fault may still be
in the buffer, but the partition stops at once all the same, which keeps one rule
for every error of its own buffer.

After a core reset each lane side leaves the reset on its own clock, so a field
start that arrives then can reach some lanes and not others, and once the settings
copy has arrived the deskew would hold it until the early lanes overflow. A six-bit
counter in the deskew (``recovery_count``) runs for 64 core cycles after the reset,
and a register (``start_recovered``) notes whether the skew window of a start opened
after it. A start whose window opened earlier is dropped at the end of the window
unless every lane has presented it. The seven flip-flops and their gates add no
register to the pixel path.

Floorplan
---------

The die is 4097.28 x 1863.54 um (2.2:1) with every wide interface on the north
edge (release 1.1: 4154.88 x 1890.00 um, Outline after the recovery).

- The four partitions stand from west to east in stripe order, so every exchange
  is between neighbours. The channels between them are 28.8 um.
- A strip 128.52 um deep along the north edge holds the top logic and the lane
  and output routes. It runs over no SRAM.
- Pins on the north edge, west to east: lanes 0 to 3 in receiver order, each group
  ``laneK_clk`` with its data and markers together, then the output bus centred on
  the die, then AHB-Lite. ``core_clk`` enters at the centre of the north edge.
  Lanes 0 and 1 drop straight into their partitions, and lanes 2 and 3 run east in
  the north strip with their clocks beside their data. The formatter sits under the
  output pins, up to about 1.9 mm from the ``out_*`` pins of partition 3.
- Scan and test pins are on the south edge, below the partitions whose chains they
  serve.
- The top's logic stays in the north strip, except the exchange registers beside
  the partition pins that they serve. Global placement draws the gates that read
  the south test pins down the channel between partitions 1 and 2, so the flow
  moves them back into the strip before legalization, and repair buffers the
  test nets up the channel.

Each partition is 997.92 x 1719.90 um (release 1.1: 1012.32 x 1746.36 um) and has:

- a north band at least 166.32 um deep (44 rows; 150 um until release 1.1, where it
  came out 162.5 um, and 170 um in release 2.0, which left the interface bands 1.0 um
  of spare height) with lane capture, the elastic
  buffer and the line control, next to its north-edge pins (the lane clock tree
  stays in it),
- on the west, a column of three SRAMs, each beside an interface band across the
  partition that holds its unit, the SRAM's address, data and read flip-flops and
  hold buffers among them. The detector's SRAM stands on the south edge of the
  core, mirrored (MX) with its pins north, under the detector's band. Each
  stage's SRAM is unrotated with its pins south, above its stage's band. The
  detector's band therefore meets stage 1's band, and the pixel stream from the
  detector into stage 1 crosses no SRAM,
- on the east, a logic column 287.2 um wide beside the SRAMs, which carries the
  wires between units. The detector is at the south end and the last stage at the
  north end, next to the formatter.

The SRAMs block Metal1 to Metal4, and Metal5 over them carries supply straps, so
signals cross a partition from north to south only in the logic column. Each
unit is fenced in its interface band, one rectangle across the core on its SRAM's
pin side, sized to hold the whole unit at no more than 65% local density after the
growth measured from synthesis to the routed partition. The rest of the netlist
is fenced in the north band, which is made deeper than 150 um where its logic
needs it. The column beside
each SRAM lies outside every fence and holds only the clock tree, repair buffers
and the nets between units, so no unit's own nets cross an SRAM row
(``runs/bands.rst``). At the south end that column is the corner east of the
detector's SRAM, about 300 x 220 um, and it holds no logic. It is left empty to
keep the detector's fence one rectangle on its SRAM's pin side: cells placed in
the corner would stand up to 220 um south of the band whose registers they feed,
and only the scan and test nets from the south pins cross it. The partition meets
its utilization without it, and the detector's band is the least dense of the
three. Signals use Metal1 to Metal5, our grid TopMetal1, and
TopMetal2 belongs to the chip.

Outline
~~~~~~~

Utilization is standard-cell area over partition core area less SRAM area, 52% at
the target, measured by our own floorplan check, which accepts 51.5 to 52.5% on the
routed partition. Sign-off's ``utilisation_pct``
counts the SRAMs as well and reads higher for the same partition.

Let A be the partition's synthesized standard-cell area grown for scan, the clock
tree, repair and routing. With core margins mx = 9.6 um and my = 7.56 um,
channels c = 28.8 um, a north strip n and three SRAMs of 685.49 x 219.77 um, the
utilization target and the aspect give::

   (w - 2 mx) (h - 2 my) = 3 x 685.49 x 219.77 + A / 0.52
   4 w + 3 c + 2 mx = 2.2 (h + 2 my + n)

Eliminating h leaves a quadratic in w. ``flow/outline.py`` solves it from the
synthesis report and rounds the core up to the 0.48 um site and the 3.78 um row,
so the utilization stays at or below the target. The logic column is then
w - 2 mx - 685.49 um less the 6 um SRAM keep-out. Each interface band is given
what its unit needs at 65%, the north band at least 150 um, and the spare height
is split evenly between the interface bands.

The first outline allowed 15% of growth. The routed partition of run
stripe-bands held 656,856 um\ :sup:`2` of standard cells against 472,632 um\ :sup:`2`
at synthesis, a growth of 39%, and stood at 57.2% of its core less SRAMs. The
outline below uses the measured growth.

.. list-table:: Outline for 52% (``flow/outline.py`` on the synthesis of run stripe-bands)
   :header-rows: 1

   * - quantity
     - value
   * - synthesized standard cells, less buffers and ties
     - 34,892 cells, 472,632 um\ :sup:`2`
   * - A (with 39% growth)
     - 656,958 um\ :sup:`2`
   * - SRAMs
     - 451,950 um\ :sup:`2`
   * - partition core area, 656,958 / 0.52 + 451,950
     - 1,715,331 um\ :sup:`2`
   * - partition core, rounded up
     - 993.12 x 1731.24 um, 51.8% utilization after growth
   * - partition die
     - 1012.32 x 1746.36 um
   * - logic column
     - 301.6 um
   * - north band and interface bands (detector, stage 1, stage 2)
     - 162.5, 51.5, 413.6 and 408.3 um
   * - top width, 4 x 1012.32 + 3 x 28.8 + 2 x 9.6
     - 4154.88 um
   * - top height, 1746.36 + 2 x 7.56 + 128.52
     - 1890.00 um (500 rows)
   * - aspect ratio
     - 2.198

The synthesis of run stripe-rc, which keeps the state encodings of the RTL, has
35,063 cells and 474,072 um\ :sup:`2`. With the same growth it would give a
partition 0.96 um wider, and on the outline above it stands at 52.0%. The outline
must be derived again when the RTL or S changes.

Power grid
~~~~~~~~~~

The partition grid has Metal1 rails, Metal4 straps over the logic and Metal5
straps across the whole partition, which also pick up the SRAMs' Metal4 supply
pins. The partition's supply pins are its Metal5 straps. The top adds TopMetal1
straps over the whole die, joined to the partitions' Metal5 pins and to the top's
own grid in the north strip and the channels. The top's Metal4 straps alternate
between VDD and VSS at a pitch that divides the partition pitch (37.185 um for
1041.12 um), with half a pitch short enough that every channel holds a strap of
each net 4 um clear of both partitions. The chip grid drops onto our TopMetal1 at fixed
points, which sign-off takes as the supply sources. The 3% static drop per rail is
shared as 1.5% for the partition from its pins and 1.5% for the top, since the
drops of the two levels add.

Antennas
~~~~~~~~

Sign-off judges antennas on each level's own layout, where a partition's pin
stands in for its driver. In the merged GDS a partition's output driver joins its
net only at Metal5, so the top's Metal3 and Metal4 wires on the net are etched with
no diffusion on it. The kit's antenna deck counts that driver all the same, since
it asks only whether a net has diffusion anywhere. A copy of the deck that counts a
diffusion only from the metal that joins it found ten such nets in run top-p2, all
from ``out_row`` and ``out_pixel`` into the formatter, at ratios of 315 to 562
against the kit's 200.

- Every input port of a level has a diode beside its first load, which covers the
  wire outside the level.
- At the top, every gate that a partition drives has a diode beside it. The flow
  places them after repair at global route, in the ECO and in its round, wherever
  no diode stands within 20 um of the gate.
- ``make antenna-gds`` reads the top's GDS with the stricter copy of the deck. A
  net up to a ratio of 220 stands in that reading. One partition net (a
  flip-flop's output that the ECO buffers) reads 200.4 there and passes the kit's
  deck.

Clock trees
-----------

The core tree has three parts: a trunk from the centre of the north edge to each
partition's ``core_clk`` pin, each partition's own tree, and the tree of the top's
own registers. The budget is at most 5.1 ns of insertion and 0.8 ns of flip-flop
skew across the hierarchy, both measured flat by our own script. The cap of 5.1 ns
balances the column-driver interface's branch.

The clock pin of each SRAM may be tapped earlier than the flip-flops around it.
This helps both the 6.6 ns read path and the SRAM input hold. The offset is useful
skew and is reported apart from flip-flop skew.

Each lane tree runs from its pin beside the lane data to its partition's north
band, with 4.6 ns of insertion and 0.5 ns of skew. Lane inputs are timed at the
pins, so a lane tree that arrives later than its data costs hold buffers, not
setup.

Core skew budget
~~~~~~~~~~~~~~~~

Let partition k's clock pin see the clock at a\ :sub:`k`, and its flip-flops at
a\ :sub:`k` + e to a\ :sub:`k` + l, with e and l the same in all four partitions.
The flip-flops of the four partitions then span (l - e) + T, where T is the spread
of the a\ :sub:`k`. The top's registers add to the skew only where they reach
beyond that window, so we balance them to its centre and share the 0.8 ns as
follows.

.. list-table:: Shares of the core clock's 0.8 ns of flip-flop skew
   :header-rows: 1

   * - share
     - budget
     - what it holds
   * - partition's own span, l - e
     - 0.70 ns
     - the partition tree's skew and the useful skew into stage 2 (about 0.4 ns)
   * - trunk, T
     - 0.10 ns
     - the spread of the clock's arrival inside the four partitions' clock pins
   * - top's registers
     - none
     - the top's registers must stay inside the partitions' window

Release 1.1 took 0.55, 0.10 and 0.15 ns. The smaller trees of release 2.0 widen
the partition's span (Clock skew after the recovery), and the top's registers
stayed inside the partitions' window in every run.

The clock-tree report (``make clock-tree-report``) prints each share at both
corners beside the total. The partition's span is fixed by its own tree and is
the same at the top. The trunk and the top's registers are built for these shares
as follows.

Trees as built
~~~~~~~~~~~~~~

In the partition the tree builder makes both trees with leaf clusters of at most
eight sinks, the kit's fanout limit. The core tree's root stands at the centre of
its sinks, far from the ``core_clk`` pin, so a ``sg13g2_buf_16`` beside the pin
drives the wire to it. That wire is then inside the partition's timing arcs, and
the top sees only the buffer's input at the pin. The pixel stream runs from south
to north and the tree clocks the north band first, so stage 2's ``p_base[0]`` and
``p_reserve`` registers take their clock through two ``sg13g2_buf_2`` of their own
and its ``out_value`` registers, which drive the pixel port, through one. That
useful skew, about 0.3 ns, goes to the paths from stage 1. The SRAM clock pins are
held off the tree while it is built and then driven from a buffer of the tree two
levels above the leaves. The partition's abstract writes the mean, earliest and
latest flip-flop latency behind each clock pin at the slow corner, because the
timing views carry only the two extremes.

At the top the partitions' clock pins are held off the tree builder. The trunk to
them is a binary tree of ``sg13g2_buf_16`` built by the flow in the north strip:
one buffer at the centre of each pair of pins, and repeaters at most 500 um apart.
The partitions stand at one pitch, so the four paths have the same shape and
length. The tree builder then makes the tree of the top's registers alone, and a
chain of ``sg13g2_buf_4`` ahead of its root sets their mean latency, on placement
estimates, to the partitions' mean flip-flop latency: the pins' arrival plus the
mean that the abstract wrote. The builder's own long-wire repair is left off at the
top, because it buffered one branch and clocked six leaves 0.35 ns after the rest
(run top-clean).

Placement estimates of the top's long clock wires were up to 0.4 ns away from the
extraction (run top-tree), so the ECO balances both trees again on the extraction
of the routed design, without derates. Each partition pin that arrives early gets
``sg13g2_buf_4`` cells beside it up to the latest pin, and the registers of each
early leaf move behind a chain of the same buffers placed beside them until the
leaf meets the partitions' mean flip-flop latency. A leaf later than the
partitions' window takes buffers out of the chain ahead of the root. The routed
trees above the new buffers stay as they are. At the top, hold is repaired only
after this balance, because hold buffers placed earlier answer a skew that the
balance removes. A second ECO round then reads the extraction of the routed ECO,
with the balance buffers routed, repairs hold with a margin of 0.06 ns and sizes up
drivers over the electrical limits, and routes only the nets that it changed, so
the trees keep their routes (``runs/top_round.rst``). The flow's SDC is read again
once the trees are built.

Power
-----

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off's power check of release 1.1 (typical corner, the workload run's activity)
gives 280.80 mW for the block: four partitions of 68.49 mW and 6.84 mW of the top's
own cells. A partition's power splits into its three SRAMs (21.91 mW, 32.0%), the
clock network (20.32 mW, 29.7%), the flip-flops (18.57 mW, 27.1%) and the rest of
the logic (7.69 mW, 11.2%). Release 1.0's top, which release 1.1's ECO changed by
0.09 mW, took 6.75 mW: 4.07 mW of clock network, 2.40 mW of flip-flops and 0.28 mW
of logic. Release 2.0 holds the block to at most 238.7 mW, 15% below release 1.1,
and each partition to at most 58.2 mW, so the top's own cells may take at most
5.9 mW with four partitions at their goal.

The flow reports the same four groups itself (``flow/power.tcl``, ``make
power-LEVEL``) after the clock tree, on placement estimates, and after routing, on
its own extraction at the nominal corner, with OpenSTA at the typical corner. The
activity comes from the level's synthesized netlist running the workload test of
its own bench in Verilator, with the partitions as RTL at the top
(``scripts/activity.py``). Toggle coverage counts every net's transitions but not
its time at one, so every duty is 0.5. Nets that the flow adds after synthesis
take the activity that OpenSTA carries to them. On release 1.1's routed partition
the flow gives 20.62 mW of clock network, 17.46 mW of flip-flops and 8.42 mW of
logic, within 1.5%, 6% and 9.5% of sign-off's figures, and 12.40 mW for the SRAMs,
whose kit Liberty holds 9.5 mW less than sign-off charges (``runs/power.rst``).

Clock trees sized to their loads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Left to choose among ``sg13g2_buf_4``, ``_8`` and ``_16``, the tree builder took
``sg13g2_buf_16`` for every tree and leaf buffer: 1,034 of them, 46,900 um\ :sup:`2`
and 20.0 mW in each partition, for 3,421 core-clock sinks and 748 lane-clock sinks.
A ``buf_16`` has an input of 17.0 fF and spends about 19 uW at 115 MHz, against
2.6 fF for a ``buf_2``. Release 2.0 names each level's buffers:

- Leaves: a cluster holds at most 8 sinks, the kit's fanout limit, within 60 um.
  Its load is at most eight clock pins of about 3.0 fF and up to about 120 um of
  wire at 0.145 fF/um, some 41 fF. A ``sg13g2_buf_4`` drives it at 98 ps at typical,
  under the 150 ps clock slew limit (run cts-a). A ``sg13g2_buf_2`` (111 ps) saves
  another 1.0 mW a partition, but it gives every clock pin 0.16 ns of slew at slow,
  which slows every flip-flop's clock to output: the routed partition reached
  -0.281 ns of setup with ``buf_2`` leaves and -0.086 ns with ``buf_4`` (runs
  stripe-f and stripe-j, kit Liberty). The leaves take ``sg13g2_buf_4``, and the
  ECO wins the rest back by driving long register outputs with a ``sg13g2_buf_8``
  (+0.034 ns, run stripe-p).
- Tree: ``sg13g2_buf_8`` on segments of at most 100 um, each driving two branches.
  With ``sg13g2_buf_4`` in the tree (runs cts-b and cts-d) the lane buffer's gated
  entry clocks reached 154 ps at typical, and the core flip-flop span grew by
  0.05 ns, for 1.6 mW less.
- Root: a ``sg13g2_buf_16`` at the root, where the 900 um wire from the pin's own
  ``sg13g2_buf_16`` ends.
- No dummy loads. The builder's 168 dummy loads balanced nothing that the span
  shows: the core span at the clock tree is 0.608 ns with and without them
  (runs cts-c and cts-f), and without them the tree has 236 fewer cells.

Routed, the partition's clock network falls from 20.62 mW (1,334 cells, about
50,300 um\ :sup:`2`) to 9.76 mW (1,099 cells, about 23,900 um\ :sup:`2`) in the
flow's report, and the flip-flops are unchanged (run stripe-j against release
1.1's build). The core tree's mean insertion grows from 1.95 to 2.06 ns and its
span including the SRAM taps from 0.545 to 0.578 ns at the clock tree. Most of the
span is the useful skew into stage 2 and the early SRAM taps, and the middle 98% of
the flip-flops lie within 0.18 ns. The top's register trees take the same sizes.
The trunk to the partitions is built by the flow and keeps ``sg13g2_buf_16``
(Trees as built).

Clock gating
~~~~~~~~~~~~

Of the 4,163 flip-flops of a partition's synthesized netlist, 1,124 load on an
enable: the line-edge and boundary registers of the stages, the exchange's
received words, the thresholds' copies, the stored pairs and the field and line
counters. Without gates each takes its clock every cycle and a multiplexer holds
its value, so a flip-flop that loads once a line spends as much clock power as one
that loads every cycle, about 4.5 uW at 115 MHz. In the workload run 2,160 of the partition's flip-flops change
less than once in 100 cycles.

Synthesis can gate them (``flow/synth.tcl``, ``clock_gate_min``): each set of at
least 8 flip-flops that share a clock and a load enable takes its clock through an
``ffc_clock_gate``, the latch-based ``sg13g2_slgcp_1`` with a scan enable, in place
of its multiplexers. The gate's enable is the set's load condition, unchanged, so
the registers hold the same values in every cycle; sign-off's equivalence checks
prove such gates as enables. Synthesis ties the gate's scan enable low, and scan
replacement joins it to ``scan_en``, so every gated flip-flop is clocked in scan
shift, as the elastic buffer's 32 entry gates of the RTL are. The partition takes
66 gates for 1,124 flip-flops, and its cells at synthesis fall from 474,072 to
457,538 um\ :sup:`2`. At the clock tree the flow's report gives 41.35 mW against
45.91 mW without gates (runs stripe-g and stripe-f, both with ``sg13g2_buf_2``
leaves), of which 3.70 mW is flip-flop power. Only the partition is gated: the top's 535 flip-flops take
2.4 mW in all. Gating is off in the settings. Routed with a 170 um north band
(run stripe-k) it saves another 6.3 mW a partition in the flow's report, but the
partition misses 0.549 ns of setup on stage 1 into the stage 2 registers that take
the useful skew, which are gated too. The first trials, with the band at its old
minimum, met congestion there (runs stripe-g to stripe-i).

Each gate drives its own small tree. The tree builder hangs the gate on a leaf of
the core tree and then delays every other branch to match, which put 38
``sg13g2_buf_16`` delay cells into the core tree and 0.4 ns onto its insertion (run
stripe-g). The flow instead removes those delay cells, moves each gate's clock pin
to the core tree's buffer nearest to it as many levels above the leaves as the
gate has stages below it (the gate itself and its own tree's levels), as it does
for the SRAMs, and shrinks the gates' own trees from the builder's
``sg13g2_buf_16`` to ``sg13g2_buf_4``. The gate's enable is timed at the gate as a
clock-gating check: the latch closes at the rising edge of the gate's own clock
pin, which stands that many stages ahead of its flip-flops, so an enable path has
less time than a register path by the gate's own insertion.

The pixel path itself is not gated. Its registers load every cycle, and the stages
and the detector read their SRAMs only in a line's active cycles: the SRAMs' read
and write enables are low outside them (duty 0.913 of the stage SRAMs' enables and
0.816 of the detector's in sign-off's workload activity of release 1.1). Gating the
pixel registers outside a line's active cycles would need a valid enable in the RTL
of every stage and would save at most the idle 8.7% of their clock power, about
1.4 mW a partition. The SRAM wrappers' 32 read registers load every cycle from the
macro; gating them on the cycle after a read would save about 0.04 mW a partition.
Neither is done.

Clock skew after the recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shares of the core clock's 0.8 ns of flip-flop skew change with the smaller
trees (Core skew budget). With ``sg13g2_buf_8`` in the tree and smaller leaves
each level is slower, so the same useful skew into stage 2 and the same SRAM tap
two levels up stand further from the middle of the tree: the partition's span at
the clock tree, SRAM taps included, is 0.578 ns with ``sg13g2_buf_4`` leaves
(run stripe-j) against 0.545 ns with ``sg13g2_buf_16`` (release 1.1). The ECO's
useful skew adds its buffers on top of that. The flat clock-tree report of stripe-n
under top-n, on sign-off's extractions, read a partition span of 0.628 ns at slow,
a trunk spread of 0.054 ns and no top register outside the partitions' window, and
0.701 ns in all. With the 170 um north band (run stripe-p) the partition's span
is 0.682 ns, and under its own top (run top-p) the trunk spreads 0.095 ns, since the
ECO brings the partition pins together in steps of one buffer. The core clock's
skew is then 0.795 ns. The shares were set again from these runs: 0.70 ns for the
partition, 0.10 ns for the trunk, and none for the top's registers, which the ECO
balances to the middle of the partitions' window and which stayed inside it in
every run. The top's registers
stay inside the partitions' window, as before. Lane insertion and skew keep their own
limits of 4.6 and 0.5 ns.

Outline after the recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~

The smaller trees take about 25,000 um\ :sup:`2` of standard cells out of the
partition, about 2% of its core less SRAMs, which leaves it at 49.9% on release
1.1's outline (run stripe-j), below the floorplan check's band. The outline is
derived again by the same rules (Outline above), from the growth that stripe-j
measured: 632,014 um\ :sup:`2` routed against 474,072 um\ :sup:`2` at synthesis,
1.333. The partition's ``config.tcl`` takes the result. The top's ``config.tcl``
takes its die, its partitions' pitch and its pin positions from the partition's
die by query: lanes 0 and 1 and the scan pins sit at the same offsets over their
partitions, and the other north pins at the same offsets from the core clock pin at
the centre of the north edge, so every wide interface keeps its edge and its order.
The structure of the floorplan stays as it is, and the top's Metal4 straps take
their pitch from the new partition pitch as before (38.025 um for 1026.72 um).
Routed on this outline the partition stands at 51.8% (run stripe-n), within the
floorplan check's band.

.. list-table:: Outline of release 2.0 (``flow/outline.py`` with a growth of 1.333)
   :header-rows: 1

   * - quantity
     - release 1.1
     - release 2.0
   * - A, the grown standard-cell area
     - 656,958 um\ :sup:`2` (39% growth)
     - 631,937 um\ :sup:`2` (33.3% growth)
   * - partition core area, A / 0.52 + 451,950
     - 1,715,331 um\ :sup:`2`
     - 1,667,214 um\ :sup:`2`
   * - partition core, rounded up
     - 993.12 x 1731.24 um
     - 978.72 x 1704.78 um
   * - partition die
     - 1012.32 x 1746.36 um
     - 997.92 x 1719.90 um
   * - logic column
     - 301.6 um
     - 287.2 um
   * - top die
     - 4154.88 x 1890.00 um (2.198)
     - 4097.28 x 1863.54 um (2.199)
   * - partition pitch
     - 1041.12 um
     - 1026.72 um

The gated partition is smaller again (457,538 um\ :sup:`2` at synthesis), so the
outline is derived once more if gating is taken up. Its trial layouts with the
north band at 150 um overflowed in that band; with the band at 170 um (run
stripe-k) the global route had no overflow.

Timing budgets
--------------

.. list-table:: Top-level ports
   :header-rows: 1

   * - ports
     - budget
     - reference
   * - lane inputs
     - input delay 2.0 to 9.3 ns
     - lane clock at the pin
   * - ``col_*``
     - output delay 4.3 ns, hold 0.5 ns
     - mean ``core_clk`` arrival
   * - AHB-Lite
     - input and output delay 9.0 ns
     - mean ``ahb_hclk`` arrival
   * - scan ports in ``shift``
     - 16 ns in and out
     - shift clock

Every input is driven by ``sg13g2_buf_4`` and every output loads 20 fF. Timing is
checked at slow (1.08 V, 125 C) with 5% OCV, and hold also at fast.

.. list-table:: Partition ports (func)
   :header-rows: 1

   * - ports
     - budget
   * - ``lane_*``
     - input 1.5 to 10.8 ns against the pin (the top's window widened by the route
       across the north strip)
   * - core-domain inputs from the top (line control, settings, exchange, reset)
     - input 3.0 ns
   * - ``xchg_*_out*``
     - output 3.0 ns
   * - ``out_*``, ``line_ready``, ``line_first``, ``err_*``
     - output 5.0 ns

The output budget leaves the top 3.7 ns of the period for the route to the
formatter, the rounding and the formatter register.

Placed timing
~~~~~~~~~~~~~

After detailed placement each level must reach -0.43 ns of setup on ``core_clk``
at the slow corner, on placement parasitics with ideal clocks.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - ``core_clk`` worst setup (ns)
     - worst paths
   * - partition, S = 2
     - stripe-s2
     - -2.233
     - threshold inputs (``cfg_threshold_h``) into a stage's compare logic, then
       the stage's horizontal move loop
   * - top
     - top-s2
     - -0.232
     - settings registers in ``u_field_timing`` to a partition's threshold inputs

The partition has not met the placement goal yet, and work on both groups of
paths is under way. The thresholds are constant within a field, so a register
for them in every unit takes the first group off the critical list. The move
loop, at about 36 levels of logic, must then be shortened in the RTL. The top's
margin rests on the partition's 3.0 ns input budget for the settings, which the
partition misses.

Gray buses
~~~~~~~~~~

Both pointers of each elastic buffer are Gray buses (eight buses of 6 bits). Each
must arrive with a spread of at most 1.0 ns across its bits and within 6.0 ns from
launch to the first synchronizer flip-flop, at both corners. Each Gray bit gets a
1.0 ns maximum delay that ignores clock latency, with hold not checked, which
bounds both figures at once. The launch and first synchronizer flip-flops are
placed together. Our own script measures spread and delay on the routed partition
and writes the table for both corners.

Scan
----

Every flip-flop is a scan flop. Chains never cross clock domains, so no lock-up
latches are needed. Each partition has two core chains and one lane chain, and the
top has one core chain and one fabric chain, 14 chains in all. No chain ends on a
synchronizer's first stage. The chain order on ``scan_in`` and ``scan_out`` is
given in ``interface.rst``.

The flow stitches the chains after global placement, in a serpentine through
20 um bands of the placement, and splits each clock's flops evenly over its
chains. Each partition's chains hold 1,708, 1,708 and 749 flops, and the top's
357 and 167.
