Mahogany-FFC interface
======================

Mahogany-FFC receives four stripes of 480 columns on four serial lanes, corrects
neighbor pairs whose drive difference would cause a disclination, and sends the
four stripes interleaved to the column drivers. This document gives what is seen
at the ports and in the registers. The correction itself is defined in
``specification.rst``.

Ports
-----

All inputs are sampled and all outputs are launched on the rising edge of their
clock. Resets are active low.

.. list-table:: Top-level ports (``mahogany_ffc``)
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``lane0_clk`` .. ``lane3_clk``
     - in
     - 1
     - 
     - recovered lane clocks, 54 MHz +/-300 ppm, asynchronous to every other clock
   * - ``lane0_rst_n`` .. ``lane3_rst_n``
     - in
     - 1
     - async
     - lane reset, asserted asynchronously, released through a synchronizer
   * - ``laneK_data``
     - in
     - 20
     - ``laneK_clk``
     - two drive levels: bits 9:0 are column 2w, bits 19:10 are column 2w+1 of word w
   * - ``laneK_valid``
     - in
     - 1
     - ``laneK_clk``
     - the word is valid
   * - ``laneK_line``
     - in
     - 1
     - ``laneK_clk``
     - asserted with word 0 of every line
   * - ``laneK_field``
     - in
     - 1
     - ``laneK_clk``
     - asserted with word 0 of line 0 of a field, together with ``laneK_line``
   * - ``col_data``
     - out
     - 40
     - ``core_clk``
     - bit 4b+k is bit b of the 10-bit pixel of stripe k
   * - ``col_valid``
     - out
     - 1
     - ``core_clk``
     - ``col_data`` holds column c of every stripe; high for 480 consecutive cycles per line
   * - ``col_line``
     - out
     - 1
     - ``core_clk``
     - asserted with column 0 of every line
   * - ``col_field``
     - out
     - 1
     - ``core_clk``
     - asserted with column 0 of line 0 of a field
   * - ``core_clk``
     - in
     - 1
     - 
     - core clock, 115 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset
   * - ``ahb_hclk``
     - in
     - 1
     - 
     - fabric clock, 50 MHz
   * - ``ahb_hresetn``
     - in
     - 1
     - ``ahb_hclk``
     - fabric reset, released on a clock edge by the bus; used without a synchronizer
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - 
     - ``ahb_hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 
     - ``ahb_hclk``
     - AHB-Lite slave outputs; ``ahb_hreadyout`` is always 1 and ``ahb_hresp`` always 0 (OKAY)
   * - ``ahb_irq``
     - out
     - 1
     - ``ahb_hclk``
     - level interrupt, ``ERROR & IRQ_ENABLE`` not zero, from a register
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, 0 in functional operation
   * - ``scan_in[13:0]``, ``scan_out[13:0]``
     - in, out
     - 14
     - 
     - scan chains; chain 3k and 3k+1 are partition k's core chains, 3k+2 its lane chain, 12 the top's core chain and 13 its fabric chain

Lane protocol
-------------

A line is 240 words on consecutive cycles of the lane clock, with ``laneK_valid``
high for all of them and ``laneK_line`` with word 0. Word w carries columns 2w and
2w+1 of the lane's stripe. A field is a number of lines given by ``FIELD_LINES``,
the first with ``laneK_field``. The source is expected to meet these rules:

- all four lanes send the same line within eight words (148 ns) of each other,
  measured between the lane clock edges that sample word 0;
- lines may follow each other with no gap;
- at least S+1 blank line periods lie between the last line of a field and the first
  line of the next, S being the number of correction stages (three for S = 2, which
  is 720 cycles of each lane's own clock with no valid word).

A lane that breaks the protocol sets its bit in ``ERROR.MARKER`` while it writes
words into its buffer, from a field start that it took until the next flush or
error. A break is ``laneK_line`` away from word 0, a line shorter or longer than 240
words, ``laneK_valid`` low inside a line or ``laneK_field`` without ``laneK_line``.
Any error or reset stops all four lanes as described under Error recovery.

Output protocol
---------------

Each output line is 480 cycles with ``col_valid`` high. In cycle c of a line,
stripe k's column c (picture column 480k+c) is on ``col_data`` bits 4b+k. Rows
leave in order, one line for every input line, and the lines of a field are
separated by whatever the input spacing and the flush allow. The pixel is the
corrected 12-bit value rounded to 10 bits, half to even.

Latency is measured from the lane clock edge that samples word 0 of a line on the
last of the four lanes to the end of the first cycle of that line on ``col_valid``.
It is at most S+1 line periods plus 48 core cycles for S correction stages. For row
n the S+1 line periods run from the last lane's word 0 of line n to the last lane's
word 0 of line n+S+1, and flush lines count as following the field's last line at
the 240-word line time of the slowest lane. When lines follow each other without
gaps at constant skew, the S+1 line periods are therefore S+1 line times of 240
words of the slowest lane. Throughput within a line is one pixel per core cycle in
every stripe.

Registers
---------

The registers are 32 bits wide on the AHB-Lite port. Reads and writes complete in
one cycle with no wait state. Byte and halfword writes change only the addressed
bytes. Unused addresses read as zero and ignore writes. Bits not listed read as zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - description
   * - 0x000
     - ``CONTROL``
     - 0 ``ENABLE``
     - RW
     - 0
     - 1 lets the core take the next field start seen on all four lanes
   * - 0x004
     - ``THRESHOLD``
     - 11:0 ``HORIZONTAL``, 27:16 ``VERTICAL``
     - RW
     - 0x0190 each
     - pair thresholds in quarter drive levels (0x190 is 100 levels)
   * - 0x008
     - ``FIELD_LINES``
     - 10:0
     - RW
     - 1080
     - lines in a field, 2 to 2047 (0 and 1 give fields of one line)
   * - 0x00C
     - ``STATUS``
     - 0 ``RUNNING``, 1 ``FLUSHING``
     - RO
     - 0
     - ``RUNNING`` is 1 from a field start until the field's last line is released, and
       ``FLUSHING`` from then until its flush lines end, so the two are never 1 together
   * - 0x010
     - ``ERROR``
     - 3:0 ``OVERFLOW``, 7:4 ``UNDERFLOW``, 11:8 ``MARKER``, 15:12 ``LANE_RESET``, 16 ``MISMATCH``, 17 ``OVERRUN``, 18 ``CORE_RESET``
     - W1C
     - 0
     - sticky error flags, bit k of a group for lane k
   * - 0x014
     - ``IRQ_ENABLE``
     - 18:0
     - RW
     - 0
     - interrupt mask for ``ERROR``
   * - 0x018
     - ``FIELD_COUNT``
     - 15:0
     - RO
     - 0
     - fields completed since the core reset, wrapping

``ERROR`` bits mean:

- ``OVERFLOW``: a lane word arrived with the lane's buffer full.
- ``UNDERFLOW``: the core read a lane buffer while it was empty.
- ``MARKER``: the lane broke the lane protocol.
- ``LANE_RESET``: the lane's reset was asserted while the core was out of reset. A lane
  reset that lies inside a core reset shows only as ``CORE_RESET``, and so may one that
  a core reset follows within the report lag (Status and errors).
- ``MISMATCH``: the four stripes leaving the core disagreed in their row numbers or markers.
- ``OVERRUN``: a field started before the previous field's flush lines ended, or a field
  had more lines than ``FIELD_LINES``. The field start that causes it is dropped.
- ``CORE_RESET``: the core was reset since the bit was last cleared.

Settings
--------

``CONTROL``, ``THRESHOLD`` and ``FIELD_LINES`` are copied to the core through a
request and acknowledge handshake that starts after every write and after every
reset of either side. The core uses a copy from the first field start after the
copy has arrived, and never changes the settings inside a field. A write that
completes at least 40 core cycles plus 8 fabric cycles before a field start on the
core side (the cycle in which the deskew first sees the start on any lane) takes
effect at that field. A write closer to the field start takes effect at that field
or the next one; which one is free. After a core reset the core takes
no field until a copy of the settings has arrived.

Status and errors
-----------------

Error events in the core and lane domains reach ``ERROR`` through a handshake of
the same kind. An event and a write that clears the same bit may meet in one fabric
cycle: the event wins, and the bit stays set. ``STATUS`` and ``FIELD_COUNT`` are
copies that lag the core by at most 40 core cycles plus 8 fabric cycles, and an event
reaches ``ERROR`` within the same lag. After a fabric reset they read 0 until the
first copy arrives, and while the core is in reset they read 0 from the second
``ahb_hclk`` edge after ``core_rst_n`` falls.

A core reset clears the core side of the handshake, so an event that has not reached
``ERROR`` when ``core_rst_n`` falls is lost, and ``CORE_RESET`` stands for it. Whether
an event inside the lag before a core reset is reported is free. An event that comes
earlier is always reported.

Error recovery
--------------

After any lane buffer overflow or underflow, marker error, ``MISMATCH``, ``OVERRUN``,
lane reset or core reset, the core empties all four lane buffers, drops the field
in progress, and every lane discards words until its next field start. Processing
resumes at the next field start seen on all four lanes while ``CONTROL.ENABLE`` is 1.
A line that arrives outside a field, after the flush lines, is dropped without an error.

A field start seen on only some lanes is held while the core can take a field,
until the late lanes present it or the early lanes overflow. This includes a start
that a lane misses because its capture has not yet left a lane reset, and such a
start ends in ``OVERFLOW`` of the other lanes. When the core cannot
take a field, the start is dropped without an error. A start that the deskew first
sees within 64 core cycles of the core leaving reset is dropped the same way unless
every lane has presented it by the end of its skew window, because each lane leaves
the core reset on its own clock and may miss a start that the other lanes take. The
deskew drops a start by flushing all four buffers in the 25th core cycle after it
first sees a line start on any lane. It sees a line start in the cycle
after the fourth rising edge of ``core_clk`` that follows the lane clock edge that
writes word 0 into the buffer.

Lines on the bus
~~~~~~~~~~~~~~~~

Every line on the bus is whole, after an error as in normal operation:
``col_valid`` is high for 480 consecutive cycles with ``col_line`` in the first, and
each stripe's columns in a line are that stripe's columns of one input line. A field
that an error ends early ends at a line boundary. Each line is sent or dropped as a
whole. A core reset is the one exception (see Resets).

An error is found in the core cycle in which it reaches the deskew. For an error of
a lane's own buffer (``OVERFLOW``, ``UNDERFLOW``, ``MARKER``) this is the core cycle
after the buffer flags it, and for a lane reset the cycle after the fourth rising edge
of ``core_clk`` that follows the fall of ``laneK_rst_n``. The buffer flags ``OVERFLOW``
and ``MARKER`` on the third rising edge of ``core_clk`` after the lane clock edge that
samples the offending word, one edge later when its synchronizer resolves late, and
``UNDERFLOW`` on the edge that ends the empty read. An empty read is not reported while
the core sees the lane's reset. ``OVERRUN`` is found in the cycle in which the deskew
sees the early line start. What the bus carries then depends on the state of the
field:

.. list-table::
   :header-rows: 1

   * - error found
     - line on the bus
     - later lines of the field
   * - before the field's first line is released
     - none
     - none
   * - from the field's first release until its first flush line is released
     - completed
     - none: the rows still in the pixel path are dropped
   * - after the field's first flush line is released
     - completed
     - sent, as in an undisturbed field
   * - between fields
     - none
     - none

A line is released 7 core cycles before the cycle in which ``col_line`` carries the
row that leaves with it (row n-S-1 for line n, or the row that a flush line carries
out). An error found in the release cycle or later is found after the release.

The window of the second row runs past the read of the field's last line. A lane
reset stops the lane's writes at once but is found four cycles later, and an overrun can
come from a line start seen after the last read.

An error found before the cycle in which a line's ``col_line`` is high on the bus
drops that line. From that cycle on, the line completes. The same rule holds in every
part of a line:

.. list-table::
   :header-rows: 1

   * - error found
     - before column 0
     - in column 0
     - in columns 1 to 478
     - in column 479
   * - up to the release of the field's first flush line
     - line not sent, field ended
     - line completed, field ends after it
     - line completed, field ends after it
     - line completed, field ends after it
   * - after that release
     - line sent
     - line completed
     - line completed
     - line completed

Every line sent before the last is equal to the model's line of the undisturbed field.
In the last line sent, the columns of a stripe whose own lane failed while that line
was on the bus (``OVERFLOW``, ``UNDERFLOW``, ``MARKER`` or ``LANE_RESET`` of that lane)
may differ from the model from the cycle of the failure on. That partition stops its
read at once, and the correction of a row reads the rows below it. Every other
stripe's columns are equal to the model, because the other partitions finish reading
the line before their buffers are emptied.

``MISMATCH`` means that the stripes disagree, so it ends the field at any time, during
the flush lines too. It is found in the cycle after the stripes disagree, so the line
in which they do is completed as it is, and its columns need not be those of one
input line. No line after it is sent.

The bus rests (``col_valid``, ``col_line`` and ``col_field`` low) from the end of the
last line until the first line of the next field that the core takes. ``col_data``
is not held while ``col_valid`` is low. ``STATUS.FLUSHING`` is 1 while a field's flush
lines run, also after an error.

A field is counted in ``FIELD_COUNT`` when its first flush line is released. A field that
an error ends before then is not counted. A field whose rows are all sent is counted,
also when an error is found during its flush lines.

Release 1.0 sent the rows still in the pixel path after an error inside a field,
among them the row that the error cut short, whose columns after the error repeat
the last word read. It also ended the read of the current line in every partition
on the error, so the columns of the last line in every stripe could differ.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
     - effect on the other domains
   * - ``core_rst_n``
     - 100 ns
     - deskew, field timing, pixel path, buffer read side, core side of every handshake
     - lanes discard words while the core is in reset and until the next field start;
       ``ERROR.CORE_RESET`` is set
   * - ``laneK_rst_n``
     - 400 ns, or 100 ns when it falls while ``core_rst_n`` is low
     - lane K capture at once, and the words in lane K's buffer from the fifth ``core_clk``
       edge after the fall
     - all four buffers are emptied as under Error recovery; ``ERROR.LANE_RESET[K]`` is set
   * - ``ahb_hresetn``
     - 3 fabric cycles
     - registers and the fabric side of every handshake
     - no flush; the core keeps its settings until the reset values arrive, which take effect
       at the next field start. Because ``CONTROL.ENABLE`` resets to 0, the core then takes no
       further field until software sets it again

On the column-driver bus, ``core_rst_n`` clears ``col_valid``, ``col_line``,
``col_field`` and ``col_data`` as soon as it falls, so a line on the bus can be cut
short. ``col_valid``, ``col_line`` and ``col_field`` stay low until the first line of
the first field that the core takes after the reset. ``col_data`` is held at 0 only
while ``core_rst_n`` is low, and is not held while ``col_valid`` is low afterwards. A lane reset acts on the bus as an error does (Lines on the bus),
and a fabric reset has no effect on it.

Each domain leaves reset on a fixed edge of its own clock. The edges are counted from
the first rising edge after the reset rises, which must meet the synchronizer's
recovery time (otherwise every count starts one edge later):

.. list-table::
   :header-rows: 1

   * - logic
     - leaves reset
   * - core: deskew, field timing, formatter, the partitions' pixel paths and buffer read sides
     - on the third ``core_clk`` edge after ``core_rst_n`` rises, and first changes on the fourth
   * - read side of lane K's buffer after a lane reset
     - on the second ``core_clk`` edge after ``laneK_rst_n`` rises, but not before the core
   * - lane K capture and write side
     - on the second ``laneK_clk`` edge after both ``laneK_rst_n`` and the core's release
       (its third ``core_clk`` edge) have risen, taking a field start on the next edge
   * - registers
     - when ``ahb_hresetn`` rises, taking a transfer on the first ``ahb_hclk`` edge
   * - core side of the handshakes, after a fabric reset
     - on the second ``core_clk`` edge after ``ahb_hresetn`` rises
   * - fabric side of the handshakes, after a core reset
     - on the second ``ahb_hclk`` edge after ``core_rst_n`` rises

Each of the core and the fabric sees the other's reset through a two-flop synchronizer
on its own clock, when the reset falls as when it rises. The fabric side of the
handshakes is cleared from the second ``ahb_hclk`` edge after ``core_rst_n`` falls, and
the core side from the second ``core_clk`` edge after ``ahb_hresetn`` falls.
``ERROR.CORE_RESET`` is set on every rising edge of ``ahb_hclk`` from the third after
``core_rst_n`` falls (the fourth when the synchronizer resolves late) up to and including
the second edge after ``core_rst_n`` rises, so a clear that lands on that edge leaves the
bit set, and a clear on the third edge removes it.

No lane word is written into a buffer from the fall of ``laneK_rst_n`` or ``core_rst_n``
until lane K's capture has left reset. The 400 ns of a lane reset cover the flush
that it starts in the other three buffers, so those lanes take words again at least
eight words before lane K can take a field start, and a field that all four lanes
present after the reset within the skew rule is taken.
An AHB-Lite transfer presented in the first cycle after ``ahb_hresetn`` rises is
accepted.
