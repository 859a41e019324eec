Mahogany-FFC design review
==========================

The plan was reviewed against the requirements by working concrete cases through
it. Every fault below was shown with its failing case, and the fix is in the
specification. Findings DR-1 to DR-15 are from the review of the first plan, and
R2-1 to R2-5 from the review of the correction rule that replaced it. R2-6 and
R2-7 were found later by the testbench. The failing cases of DR-1 to R2-5 describe
the plan as it stood, with S = 3. Levels are drive levels and thresholds are in
levels (100 levels is ``0x190``). The coverage column names the runs of the
testbench (``signoff run signoff/mahogany_ffc.toml --only bench``), which all
pass.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Lane 2 is reset in mid-line and its write pointer jumps from 23 to 0 in one
       step. The core's synchronizer can catch a mix of the two Gray codes (31, for
       example) and compute 41 words in a 32-entry buffer. A core reset alone
       leaves the lane writing into a buffer whose reader is held.
     - serious
     - The buffer is reset from both sides, each reset synchronized into the other
       domain. No word is written while either side is in reset, and the lanes
       restart at the next field start.
     - reset_lane, reset_core, reset_fabric and reset_all, each reset in line 1
       of a field at its minimum length, stepped across two or three phases, with
       a register write in the first fabric cycle after it ends
   * - DR-2
     - With ``line_ready`` taken from the head entry, releases come at least
       480 + 32 + 1 = 513 cycles apart against a source line of 511.0 to 511.3
       cycles. Each line slips about 2 cycles and the early lane's buffer
       overflows within a few lines.
     - serious
     - ``line_ready`` is raised when the next line's first word is visible, from
       the occupancy against the unread words of the current line.
     - skew, a 64-line field of back-to-back lines with lanes at -300 and
       +300 ppm and seven words of skew
   * - DR-3
     - The core reset's fan-out registers are on the top's scan chain, so shifting
       1010 pulses every partition's reset and the partition chains unload zeros.
     - serious
     - In test mode each partition's reset comes from the ``core_rst_n`` pin
       through a multiplexer after the last fan-out register.
     - scan shift simulation through every chain (not written yet)
   * - DR-4
     - With a two-flop synchronizer on ``ahb_hresetn``, a write in the first cycle
       after reset is sampled by registers still in reset and completes OKAY.
     - serious
     - ``ahb_hresetn`` is used directly.
     - reset_fabric and reset_all, a write and read of ``CONTROL`` in the first
       cycle after ``ahb_hresetn`` rises
   * - DR-5
     - A dropped line marker keeps one lane's ``line_ready`` low. Nothing is
       released, and all four buffers overflow about 0.6 us later with no way back
       short of a full reset. A lane that stops for some lines and then resumes
       releases rows of different lines that the marker check cannot tell apart.
     - serious
     - Any overflow, underflow, marker error or single-domain reset empties all
       four buffers and restarts at the next field start seen on all four lanes.
       The formatter compares row numbers.
     - lane_errors, a dropped line marker, a lane stopped for three lines and
       valid dropped in mid-line, each followed by a correct field
   * - DR-6
     - With T = 50, rows r-1 = (500, 540) and r = (500, 740) flag only the
       vertical pair at the second column. The held pixel moves 75 to 615, and the
       emitted row has 500 beside 615, 65 over the threshold on a pair that no
       stage corrects.
     - serious
     - Both pixels of a pair move by the same amount, clamped against every
       neighbour so that no pair's excess grows.
     - model property check on random fields, and every field of every run
       compared with the model
   * - DR-7
     - Only partition k flags the boundary pair. With 600 and 400, stage k moves
       its pixel by 75, stage k+1 does nothing, and the pair's sum falls from 1000
       to 925.
     - serious
     - Both neighbours form the boundary flag by one rule from the same exchanged
       values.
     - boundary, flagged pairs on all three boundaries, with the sum of every
       boundary pair checked
   * - DR-8
     - Flush lines at a measured line period round up by a cycle or more. The last
       row of a field passes S+1 flush lines and, at S = 3, leaves 2.4 to 6 cycles
       over the latency limit.
     - serious
     - Flush lines are issued at the shortest spacing the pipeline and the exchange
       allow (504 cycles), shorter than any source line.
     - latency (lanes at +250 to +300 ppm), and skew, ahb, lane_errors and the
       reset runs (a lane at -300 ppm), each line against its limit
   * - DR-9
     - Counting synchronizer resolution, the prefill needs 33 cycles and capture up
       to 8, which gives 48 cycles for S = 3 and 49 for S = 4 against 48.
     - serious
     - Lane words are written into the buffer on their capture edge, and the last
       stage drives the formatter register through the rounding alone.
     - latency, worst latency over every line, first and last rows included
   * - DR-10
     - A 160 um logic column would need about 109% utilization for the datapath
       outside the bands, while carrying about 260 long wires against about 666
       tracks.
     - serious
     - Each unit's region is sized from its synthesized area at no more than 65%
       local density, the interface bands also hold datapath, the exchange is
       serial, and the floorplan check reports density by region. At S = 2 the
       logic column is 301.6 um.
     - placement run stripe-s2, which still has a global-route overflow of
       11,866, mostly on Metal4 (open)
   * - DR-11
     - The die width is about 3490 um whatever S is, so S = 2 gives about 31%
       utilization at 2.2:1, or 2.9:1 at 52%.
     - serious
     - The partition width follows from the outline equation for each S. At
       40,227 cells the logic sets the width, and three unrotated SRAMs fit at
       52%.
     - outline for 52% derived from the routed partition of run stripe-bands,
       1012.32 x 1746.36 um (run stripe-rc)
   * - DR-12
     - The pair 100 and 201 with an excess of 51 becomes 125.5 and 175.5, and
       rounding each pixel gives a sum of 300 or 302.
     - minor
     - Output is rounded half to even, and the specification states the tolerance
       (each pixel within half a level, a pair's sum within one level).
     - every run, output compared with the model's rounding
   * - DR-13
     - With the reader's pointer seen through the writer's synchronizer, the early
       lane's peak is about 28 to 29 of 32 entries, not 26.
     - minor
     - The specification derives the margin with the synchronizer lag included.
     - skew, no overflow in the 64-line field
   * - DR-14
     - A 6.0 ns maximum delay does not bound a 1.0 ns spread. Bits at 0.4 ns and
       5.9 ns both pass and spread 5.5 ns.
     - minor
     - Each Gray bit gets a 1.0 ns maximum delay, and the launch and first
       synchronizer flip-flops are placed together.
     - Gray bus table from the routed partition at both corners (not routed yet)
   * - DR-15
     - Sign-off's utilization counts the SRAMs and reads about 76% where the
       plan's figure reads 52%.
     - minor
     - The plan's figure (standard cells over core less SRAM) is the one held to
       52%, measured by our floorplan check, and the documents say so.
     - floorplan check on each placement
   * - R2-1
     - With T = 100, a column with rows 1000, 1000, 800 and 700 is corrected to
       950, 850 and 700 by the first rule, which leaves an excess of 50 on the
       pair (850, 700) that was clean.
     - serious
     - Each emitted pixel carries a preview of the pixel below. The unit below
       clamps its moves against the preview with the share Tv - reserve, and the
       unit above keeps its later moves of that pixel within the reserve (the
       allowance).
     - model property check, boundary, and every field compared with the model
   * - R2-2
     - Stripe 0 ends 1000, 1000 and stripe 1 starts 800, 700, with 950, 900 |
       800, 700 in the row above. The west edge pixel may not move, because its
       pair with 900 above is at the threshold, while the east one may, so the two
       sides apply different moves and the boundary pair's sum changes.
     - serious
     - Each side sends its permitted moves with its edge value, and both apply the
       smaller limit.
     - boundary, held row at one boundary and at all three, with the boundary
       pair sums checked
   * - R2-3
     - Rows 500, 500 are followed by 800 in stripe 0 and 200 in stripe 1. The
       vertical steps at columns 479 and 480 each clamp against the neighbour's old
       value of 500 and pull the clean pair apart to 600 and 400.
     - serious
     - Fixed differently from the proposal. Edge pixels on inner boundaries are
       moved only by the boundary correction, so no unit moves an edge pixel on an
       old copy of its neighbour. As a cost, the vertical pairs in the six edge
       columns and the horizontal pairs beside each inner edge are corrected only
       through the boundary pair.
     - boundary, vertical steps beside a boundary
   * - R2-4
     - A preview that waits for the horizontal steps of the unit above adds about
       4 cycles a stage, and the pixel path misses the latency limit.
     - serious
     - The preview is the value after the vertical step, and the unit above keeps
       an allowance for its later moves, so each stage adds at most 2 cycles.
     - latency
   * - R2-5
     - The first plan's 32-bit word holds rows r-1 and r-2 (value and flags
       each). Adding the 12-bit allowance would take 44 bits, more than the
       macro's word, although row r-2 is never read once the allowance is stored.
     - minor
     - Each unit keeps one row in its SRAM, with its flags and allowance.
     - every field of every run compared with the model, which keeps no second
       row
   * - R2-6
     - With the deskew waiting 28 cycles, the slowest lane underflows after line 0
       in every field of the testbench (``ERROR`` reads ``UNDERFLOW``).
     - serious
     - ``ffc_pkg::PREFILL_CYCLES`` is 32, which puts 33 core edges between the
       deskew's ready register and the pop of word 0.
     - every field of every run
   * - R2-7
     - A lane error or reset empties all four buffers while the partitions are
       still reading the current line, so the flushed buffers report underflows on
       top of the real error. With every reset asserted together only
       ``CORE_RESET`` is set, which the interface did not define.
     - serious
     - The partition stops reading the current line on a flush or on an error of
       its own buffer. A lane reset that lies inside a core reset shows only as
       ``CORE_RESET``.
     - lane_errors, reset_lane, reset_core and reset_all

Review of the release 1.1 change
--------------------------------

The change of error handling for release 1.1 (specification, Errors inside a field,
and interface, Lines on the bus) was reviewed in the same way, from the two
documents alone, by working errors, resets and mode changes through it cycle by
cycle. A first version of the RTL patch existed at that point, and trial ECO
layouts were built from it. Every fix below is in the plan and in the patch from
which the release 1.1 layout is built. In the failing cases,
s is the deskew's spacing counter (0 in the release cycle), and the last line of a
field of N lines is N-1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - Lane 2 is reset at s = 476 in the read of the field's last line. Its read
       side is cleared at once, so the pop at s = 478 reads an empty buffer, but the
       reset is found at s = 480 or 481, after the read window closed. The field is
       not cut, and the flush lines send rows N-3 to N-1, which carry the damage.
     - serious
     - The cut window runs from the field's first release until its first flush
       line is released (s = 504 at the earliest), not to the end of the read.
     - cut_last_read (added after release 1.1 was signed off), lanes 0 and 2
   * - R3-2
     - The stripes disagree in column 0 of a line. ``MISMATCH`` is flagged a cycle
       later, after the line's send decision, so the mismatched line and, in the
       flush lines, the lines after it are sent.
     - serious
     - ``MISMATCH`` cuts the field at any time, flush lines included. The line in
       which the stripes disagree is completed, as the interface now states. A
       version that also dropped a line whose stripes disagree in column 0 put new
       loads on the partitions' long ``out_row`` nets. Its trial ECO left 19 antenna
       violations, and the route after their repair did not converge in 15
       minutes, so it was not kept.
     - not run: no port can make the stripes disagree, so this rests on the RTL
       reading and on the equivalence of the layout with the patched RTL
   * - R3-3
     - The interface put the decision "before column 0" and also said an error found
       in column 0 completes the line, and the plan decides on the formatter's input.
       An overflow found one cycle before ``col_line`` is on the pins drops the line,
       which the text did not say.
     - moderate
     - The interface defines the decision cycle as the one in which ``col_line`` is
       high on the bus: found before it, the line is dropped.
     - cut_lane_reset, cut_marker, cut_overflow and cut_underflow, each aimed just before column 0 of a line, in its middle and at its last column; the exact boundary cycle is not probed
   * - R3-4
     - A lane reset in mid-line is no flush, so the held flush would leave that
       partition reading an empty buffer after the reset ends, with a false
       ``UNDERFLOW``.
     - none
     - The partition already ends its read on its own ``err_lane_reset``, as on any
       error of its own buffer. The specification now names the lane reset with them.
     - cut_lane_reset (``ERROR`` must read ``LANE_RESET`` alone)
   * - R3-5
     - After an error found early in a line the lanes keep writing, and the next
       line becomes ready in all four buffers just as the held flush goes out. A data
       release then would read emptied buffers.
     - none
     - No data line is released after an error until a new field is taken on a field
       start seen on all four lanes, as in release 1.0. The specification says so.
     - cut_marker, cut_overflow and cut_underflow, each followed by a clean field and an ``ERROR`` check
   * - R3-6
     - A core reset cuts the line on the bus, against "every line is whole after an
       error or reset".
     - minor
     - The interface names the core reset as the exception.
     - reset_core and reset_all
   * - R3-7
     - An extra line of a field longer than ``FIELD_LINES`` is seen near the end of
       the last read, so whether the field is cut depends on lane timing.
     - minor
     - The window is defined by the release of the first flush line, so the outcome
       follows from the stated timing. A cut drops three whole rows, which the
       interface allows.
     - cut_overrun, with the extra line seen during the flush lines (all seven lines sent); the case inside the window is not placed
   * - R3-8
     - At the minimum gap the next field's start is seen during the last flush line.
     - none
     - Field timing holds the flush open until a line could be released on time, and
       a start seen after that is taken, as in release 1.0.
     - every run with fields back to back at S + 1 blank lines
   * - R3-9
     - A marker error stops the partition at once although the words before the
       fault may still be in its buffer, so "the remaining loss is inherent" was not
       true for it.
     - minor
     - The specification says why one rule is kept for every error of the own buffer.
     - cut_marker
   * - R3-10
     - An error found while the core side of the handshakes is still in reset after
       a fabric reset cuts or flushes the field but never reaches ``ERROR``.
     - minor
     - none: release 1.0 behaves the same, and the interface's reset table states
       the handshakes' release.
     - not run
   * - R3-11
     - Found by the testbench (cut_skew). Lane 1 starts a line 16.6 words late, and
       lane 2's overflow reaches its partition in the cycle of a release. The
       partition ignores its own error flag in a release cycle, and the deskew held
       its flush to the end of the read, so it read on from an emptied buffer and
       set ``UNDERFLOW[2]`` as well.
     - moderate
     - A partition whose own buffer or lane failed gets its flush at once, as in
       release 1.0. Only the other partitions wait for the end of the read.
     - cut_skew at 12, 16 and 24 words, seeds 1 and 2
   * - R3-12
     - Found by the testbench (reset_cycles_report). A core reset 6 to 14 core cycles
       after a lane reset clears the lane's event in the core side of the report
       handshake, and ``ERROR`` shows ``CORE_RESET`` alone. Release 1.0 does the same.
     - minor
     - none in the logic: the core reset clears every handshake's core side, as the
       reset table states. The interface now says that an event inside the report lag
       before a core reset may be lost, and that ``CORE_RESET`` stands for it.
     - reset_cycles_report, which counts the steps that lost the event
   * - R3-13
     - Found by the testbench (reset_minimum). A field that starts 100 or 200 ns after
       a core reset reaches some lanes while others still finish the flush that
       follows the reset. The settings copy arrives inside the skew window, so the
       deskew holds the start, and the early lanes overflow. Release 1.0 does the same.
     - moderate
     - A start that the deskew first sees within 64 core cycles of the core leaving
       reset is dropped at the end of the skew window unless every lane has presented it.
     - reset_minimum, fields 100 to 500 ns after a core reset

Review of the release 2.0 power plan
------------------------------------

The power plan of release 2.0 (specification, Power) changes the clock trees and
adds clock gates, so it was reviewed from the specification and the plan alone,
before any layout of it was taken forward, by working a gated register through scan
shift and a line start, the skew budget, hold at fast and the outline. The flow's
trial runs of the trees and gates (``runs/power.rst``) existed at that point.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R4-1
     - The top's registers are balanced to the partitions' mean flip-flop
       latency, so the column-driver outputs follow it. The smaller trees raise that
       mean from 1.95 to 2.07 ns at the clock tree (run cts-f), which would take the
       hand-off Liberty's +0.026 ns of setup at the ``col_*`` outputs to about
       -0.09 ns.
     - serious
     - The top's trunk to the partitions keeps ``sg13g2_buf_16``, which brings the
       partition pins 0.10 to 0.12 ns earlier (run top-trunk16). The hand-off slack
       and the flat setup of the stage loop are reported before and after.
     - ``make handoff`` of runs top-f and top-n: ``col_*`` setup +1.085 and
       +0.705 ns at slow in the hand-off view (release 1.1: +0.026 ns); flat
       timing not run yet
   * - R4-2
     - A gate's latch closes at the gate's own clock pin, ahead of its flip-flops,
       so a set whose load condition comes late in the cycle (a stage's move loop)
       misses the gate's setup while the multiplexer version met it.
     - moderate
     - OpenSTA times every gate's enable as a clock-gating check in the flow's
       repair and in sign-off. A set whose enable cannot meet it keeps its
       multiplexers.
     - sign-off on release 2.0 (stripe-h and stripe-i did not get past global
       route)
   * - R4-3
     - ``scan_en`` reaches every gate's scan enable as well as every scan flop. If
       it changed close to a rising edge, a gate could open or close a cycle late.
     - minor
     - ``scan_en`` is static in both modes (``interface.rst``, Modes) and changes only
       with the shift clock stopped, which the scan shift simulation follows.
     - ``make scan-shift-LEVEL`` on the gated netlists
   * - R4-4
     - A gate (``sg13g2_slgcp_1``, drive 1) drives the root of its own tree. Its
       slew and the slew of its leaves are not shown against the 150 ps clock slew
       at typical.
     - moderate
     - Each gate's tree takes ``sg13g2_buf_4``, and the clock slew at typical is
       measured at every register clock pin, gated ones included.
     - not measured yet on a gated tree
   * - R4-5
     - The new skew shares rest on a run without gates and before routing, and the
       Core skew budget table still read 0.55, 0.10 and 0.15 ns.
     - moderate
     - One table of shares (0.70, 0.10 and none), set from the routed runs
       stripe-p and top-p. Gates stay off in release 2.0.
     - ``make clock-tree-report`` in release 2.0's ``make signoff``
   * - R4-6
     - Hold gets worse from ungated into gated flip-flops and between leaves of
       unlike load without dummy loads. The partition repaired hold on extraction
       only in the top's second round.
     - moderate
     - The partition takes the same second ECO round on its extraction as the top
       (``11_round``), with hold repair at a margin of 0.06 ns.
     - stripe-f with its round (+0.061 ns at fast in ``func``); sign-off hold in
       both modes on release 2.0
   * - R4-7
     - Four partitions at the 58.2 mW goal and the top at 6.75 mW give 239.55 mW,
       above 238.7 mW. The gates that synthesis adds have no RTL signal, so the
       flow's report could not show what they save.
     - moderate
     - The top's goal is the block's 238.7 mW, which counts the partitions. The
       activity comes from the level's synthesized netlist in simulation, so every
       net, the gated clocks among them, has its own count.
     - ``make power-LEVEL``; sign-off's power check alone on run stripe-j
       (57.637 mW)
   * - R4-8
     - The outline cannot be derived from the specification alone: the growth with
       the new trees and gates, the units' areas and a minimum logic column are not
       given.
     - moderate
     - The growth is measured on the routed partition with trees and gates, and the
       outline table is derived from it with ``flow/outline.py``. The top's die, pitch
       and pins follow from the partition's by query.
     - the floorplan check on run stripe-n3's placement of the new outline (27
       passed); 51.8% routed in run stripe-n
   * - R4-9
     - Counts and words: 4,163 flip-flops against 4,165 in the chains, the trunk's
       500 um repeaters against segments of at most 100 um, the band of the
       floorplan check defined only in the new section.
     - minor
     - Corrected in the specification.
     - none
   * - R4-10
     - The scope of gating is not stated: the top, the lane domain and the elastic
       buffer's pointers.
     - minor
     - Synthesis gates the partition only, every load-enabled set of at least 8
       flip-flops in either domain. The top is not gated.
     - the synthesis report of each level

Review of the lane-reset mends
------------------------------

Three defects of release 2.0 on legal input (D-1 to D-3 below) led to a new reset
scheme for the elastic buffer and the handshakes (specification, Resets). A fourth
(D-4), found in the mended sources, led to a longer minimum for the lane reset. The reset
text of the specification and the interface was then reviewed against the
requirements alone, without the RTL or the benches, by working each reset through
every point of a line and a field, overlapping resets, minimum lengths, a stopped
lane clock and the first access after each reset (R5-1 to R5-9).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D-1
     - Lane 0 is reset for 392 ns between fields and presents a field start on the
       third lane edge after the reset rises, the first on which its capture can
       write. The read side leaves the reset in a flush whose handshake takes about
       ten lane cycles after the release, the capture drops the start, and the other
       lanes overflow (``ERROR`` 0x0100A).
     - serious
     - A lane reset clears the capture alone, which leaves reset waiting for a field
       start. The read side empties the buffer under the reset by moving its read
       pointer, so the reset lane runs no flush.
     - reset_lane_field_start; the partition's reset_lane_start
   * - D-2
     - An error found after a field's last data line is released and before its
       first flush line cuts the field's last rows, but ``FIELD_COUNT`` had already
       counted the field.
     - moderate
     - A field is counted when its first flush line is released.
     - cut_field_count
   * - D-3
     - A lane reset that falls within a few ns of the core edge at which line 0's
       release reaches the partitions cleared that buffer's read side at once, and
       the release loaded row 12 without its field marker in that stripe, so
       ``MISMATCH`` was set. The same asynchronous clear reached core registers that
       sample the read side.
     - serious
     - The core sees a lane reset only through ``u_lane_running``, and the read side
       keeps its words up to the fifth core edge after the fall. The core and the
       fabric see each other's reset through plain synchronizers.
     - cut_first_release; the partition's reset_lane_release
   * - D-4
     - Lane 0 is reset for 112 ns between fields and presents a field start on the
       third lane edge after the reset rises, and the other lanes present it within
       eight words. The flush that the reset starts in the other three buffers keeps
       their captures discarding words until about 205 ns after the fall, so they
       drop the start and lane 0 overflows (``ERROR`` 0x01009).
     - serious
     - A lane reset that falls while the core runs lasts at least 400 ns, which ends
       that flush eight words before lane K can take a start. The RTL is unchanged.
     - reset_lane_minimum_start
   * - R5-1
     - A reset that clears the word in flight of a handshake while the other side
       loads it would hand over a torn copy of the settings or the report.
     - none
     - None in the logic: the word is held in a register that no reset clears. The
       specification now says so.
     - reset_cycles_settings, reset_cycles_report
   * - R5-2
     - Lane 2's reset ends after the other lanes have taken a field start, so lane 2
       misses it, the deskew holds it, and lanes 0, 1 and 3 overflow.
     - moderate
     - None in the logic: a start seen on only some lanes is held until the early
       lanes overflow, as for a late lane. The interface now names this case.
     - lane_errors (a start held back until overflow)
   * - R5-3
     - A lane reset in mid-line leaves the rest of that stripe's row without input,
       and empty reads after the reset ends would set ``UNDERFLOW``.
     - none
     - None: the stripe's columns may differ from the model after its own lane fails,
       and the partition stops its read on ``err_lane_reset``, before the reset can
       end. The specification now says when it stops.
     - cut_lane_reset, reset_lane
   * - R5-4
     - The text said that neither Gray pointer ever jumps, but the read pointer moves
       several steps at once under a lane reset, and what the lane side's read
       synchronizer does then was not stated.
     - moderate
     - The specification states the move, that only the core reset clears that
       synchronizer, and why the capture's first write sees the settled value, with
       a running or a stopped lane clock.
     - reset_lane_field_start at 100 ns; reset_cycles_lane
   * - R5-5
     - A lane reset that falls while the core is in reset has no ``err_lane_reset``
       pulse, against the rule of a pulse on the third edge.
     - minor
     - The pulse is stated for a core out of reset.
     - reset_minimum (a lane reset that outlasts a core reset)
   * - R5-6
     - An overflow sampled just before a lane reset is flagged after the fall, against
       the rule that the error flags rest at 0 under the lane reset.
     - minor
     - The rule now covers only events that the lane samples after the fall.
     - not run
   * - R5-7
     - The core reset's minimum was derived from the lane clock (55.6 ns) where the
       fabric synchronizer needs 60 ns, and the read side's emptying ignored a late
       synchronizer (60.9 ns, not 52.2 ns).
     - minor
     - Corrected. 100 ns covers both.
     - reset_minimum
   * - R5-8
     - Edge counts through two-flop synchronizers were exact in some rules and
       allowed a late edge in others.
     - minor
     - One sentence now adds a late edge to every such count.
     - none
   * - R5-9
     - After a fabric reset ``STATUS`` and ``FIELD_COUNT`` read 0 against the lag rule,
       and the release of the fabric side after a core reset was not in the table.
     - minor
     - Both are stated.
     - the fabric reset runs of reset_cycles_settings

Open points
-----------

- The smallest latency margin is 2.2 cycles to the end of the first ``col_valid``
  cycle (1578.7 against 1581.9 in reset_core and reset_all, where the testbench reads
  one cycle earlier). The latency run gives 1575.6 against 1581.1. The planned parts
  for S = 2 come to 46 of the 48 cycles.
- A partition synthesizes to 35,065 cells (run stripe-clean), about 142,500 for the
  block against 78,000 planned. Every step computes its clamp terms in parallel to
  keep its loop to one cycle. The partition's cell ceiling is now 70,000, twice its
  size at trial synthesis.
- Routed setup of the partition was -0.408 ns at sign-off in run stripe-eco, on nets
  that run up the logic column into stage 1 (``runs/estimates.rst``). It is +0.198 ns
  in run stripe-ecoskew2.
- The routed standard-cell area of stripe-eco was 53.3% of the core less SRAMs. It is
  51.9% in run stripe-ecoskew2, after the tie cells were shared at the ECO.
- A field start 12 or more words late on one lane was dropped with ERROR at 0.
  The deskew now holds a field start that the core would take, and the early
  buffers report the overflow (lane_errors run, fault late_lane_dropped).
- The skew runs put 8.00 to 9.00 words between a lane at -300 ppm and one at
  +300 ppm, with the slow lane last and first, as DR-2 and DR-13 state.
- The scan shift simulation of DR-3 passes on every chain of the routed top, and
  the Gray bus table of DR-14 passes on all 8 buses (``doc/gray_table.rst``).
- The review asked for the rounding rule to be checked on every odd excess. The
  field runs compare rounded output with the model, but there is no separate sweep
  of odd excesses.
- The peak occupancy of DR-13 is not visible at the ports. ``make buffer-occupancy``
  reads it inside the partition in its own simulation: 28 of 32 words in the
  writer's view against the derived 29.
