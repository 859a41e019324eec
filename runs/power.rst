Power recovery: clock trees and clock gates
===========================================

Release 1.1's partition spends 20.32 of its 68.49 mW in the clock network
(sign-off's power check, typical corner, workload activity). The tree builder
was offered ``sg13g2_buf_4``, ``_8`` and ``_16`` and took ``sg13g2_buf_16`` for
every tree and leaf buffer, and it added 168 dummy loads.

Flow power report
-----------------

``flow/power.tcl`` reports SRAM macros, clock network, flip-flops and logic at the
typical corner from a stage's database, with the activity of
``scripts/activity.py``. The first version took the activity from the partition's
bench on the RTL, mapped onto the netlist's registers, and left the logic to
OpenSTA's propagation: on release 1.1's partition after the clock tree it read
20.55 mW of clock network and 19.30 mW of flip-flops, close to sign-off, but
21.93 mW of logic against sign-off's 7.69 mW, and the gates that synthesis adds had
no signal at all. The flow now simulates the synthesized netlist itself (about
6 minutes to build the partition's bench, 40 minutes for the top's), so every net
has its own count. On release 1.1's routed partition (``10_eco.odb`` of the
clean-1.1 build, the flow's nominal extraction):

.. code-block:: text

   group              cells   internal  switching    leakage      total   share
   SRAM macros            3   12.399 mW   0.000 mW   0.001 mW  12.399 mW   21.0%
   clock network       1334   13.781 mW   6.839 mW   0.002 mW  20.622 mW   35.0%
   flip-flops          4163   16.666 mW   0.794 mW   0.003 mW  17.463 mW   29.6%
   logic              36574    2.632 mW   5.784 mW   0.005 mW   8.421 mW   14.3%
   total                                                      58.906 mW

   clock cell             cells         area      power
   sg13g2_buf_16           1034     46902 um2  20.064 mW

Against sign-off's figures of the same design the clock network is 1.5% high, the
flip-flops 6% low and the logic 9.5% high. The SRAMs read 9.5 mW below sign-off's
21.91 mW, since the report takes the kit's SRAM Liberty. The duty of every net is
0.5, because toggle coverage has no time at one.

Tree buffers (runs cts-a to cts-f)
----------------------------------

Each run takes release 1.1's placed partition (``6_place.odb`` of the clean-1.1
build) through ``flow/cts.tcl`` with other buffers, four threads. The clock network
figures came from the report's first version, with the RTL's activity; they
depend on the clock alone. Insertion and
span are the core tree's after the stage's repair, at slow on placement
estimates, SRAM clock pins included. Slew is the worst register clock pin at
typical.

.. list-table::
   :header-rows: 1

   * - run
     - root, tree, leaf
     - dummy loads
     - clock network
     - core mean insertion, span
     - worst clock slew (typical)
     - core setup after repair
   * - release 1.1
     - buf_16, buf_16, buf_16
     - 168
     - 20.55 mW, 1,318 cells
     - 1.952 ns, 0.545 ns
     - not measured
     - +0.067 ns
   * - cts-a
     - buf_16, buf_8, buf_4
     - 168
     - 10.28 mW
     - 2.061 ns, 0.577 ns
     - 98 ps
     - +0.057 ns
   * - cts-b
     - buf_16, buf_4, buf_2
     - 168
     - 7.65 mW
     - 2.616 ns, 0.720 ns
     - 154 ps (elastic buffer entry clocks)
     - +0.036 ns
   * - cts-c
     - buf_16, buf_8, buf_2
     - 168
     - 9.25 mW
     - 2.074 ns, 0.608 ns
     - 111 ps
     - +0.052 ns
   * - cts-d
     - buf_16, buf_4, buf_4
     - 168
     - 8.68 mW
     - 2.609 ns, 0.694 ns
     - 154 ps (elastic buffer entry clocks)
     - +0.027 ns
   * - cts-e
     - buf_8, buf_8, buf_2
     - 168 (as buf_8)
     - 9.09 mW
     - 2.066 ns, 0.608 ns
     - 111 ps; 184 ps at the root buffer's input
     - +0.052 ns
   * - cts-f
     - buf_16, buf_8, buf_2
     - none
     - 8.65 mW, 1,083 cells
     - 2.070 ns, 0.608 ns
     - 111 ps
     - +0.052 ns

A ``sg13g2_buf_4`` tree (cts-b, cts-d) breaks the 150 ps clock slew at the
elastic buffer's gated entry clocks and widens the span. The dummy loads change
neither insertion nor span (cts-c against cts-f), so they go. The remaining
``sg13g2_buf_16`` cells are the root, the port buffer and the builder's latency
balance buffers (``delaybuf_*``). The flow takes cts-f's buffers.

Routed partition with the smaller trees (run stripe-f)
------------------------------------------------------

Run stripe-f takes cts-f's trees through global route, detailed route, the ECO and
the new second ECO round on the ECO's extraction (``11_round``), on release 1.1's
outline, six threads. The flow's report after routing, on its extraction, with the
activity of the partition's synthesized netlist in simulation (``make
power-ffc_stripe``):

.. list-table::
   :header-rows: 1

   * - group
     - release 1.1 (``10_eco``)
     - stripe-f (``10_eco``)
   * - SRAM macros (kit Liberty)
     - 12.40 mW
     - 12.40 mW
   * - clock network
     - 20.62 mW, 1,334 cells
     - 8.78 mW, 1,099 cells
   * - flip-flops
     - 17.46 mW
     - 17.16 mW
   * - logic
     - 8.42 mW
     - 8.44 mW
   * - total
     - 58.91 mW
     - 46.77 mW

With the netlist's own activity the clock network, flip-flops and logic of release
1.1 come within 1.5%, 6% and 9.5% of sign-off's figures. The SRAMs read 9.5 mW
below sign-off's, so the partition's sign-off power would fall by about 12.1 mW, to
about 56.4 mW.

Timing does not close yet. The ECO read -0.213 ns and the round -0.281 ns at slow
with the kit's Liberty (release 1.1: +0.056 ns), on stage 1's ``out_value`` into
stage 2's ``p_base[0]``, the paths that the useful skew into stage 2 serves. The
``sg13g2_buf_2`` leaves give 0.157 ns of clock slew at slow against about 0.05 ns
from the old ``sg13g2_buf_16`` leaves, which slows every flip-flop's clock to
output, and the useful skew buffers now sit behind a slower leaf. Hold is +0.061 ns.
The routed standard-cell area is 629,949 um2, 49.7% of the core less SRAMs, below
the floorplan check's 51.5%: the growth from synthesis is now 1.329 against 1.39.

Clock gates (runs stripe-g, stripe-h, stripe-i)
-----------------------------------------------

Synthesis gates each load-enabled set of at least 8 flip-flops (``clockgate``, 66
gates for 1,124 flip-flops), and its cells fall from 474,072 to 457,538 um2. Scan
replacement joins the 66 gates' scan enables to ``scan_en``; the scan shift
simulation passes on the gated placed partition (3 chains, 4,163 flops).

- stripe-g: the tree builder's own latency balance put 38 ``sg13g2_buf_16`` delay
  cells into the core tree, and the mean insertion rose to 2.456 ns (cts-f: 2.070
  ns). The gates' own trees took ``sg13g2_buf_16`` throughout (416 of them in the
  clock network, 18,870 um2). After the clock tree the flow's report with each
  netlist's own activity read 41.35 mW in all, 7.74 mW of clock network and
  13.45 mW of flip-flops, against 45.91, 8.55 and 17.16 mW for stripe-f.
- stripe-h: the flow removes the core tree's delay cells, taps each gate from the
  core tree as many levels above the leaves as it has stages below it, and shrinks
  the gates' trees to ``sg13g2_buf_4``. Mean insertion 2.249 ns, span 0.660 ns;
  the gated flip-flops clock at 2.304 ns on average and the others at 2.220 ns.
- stripe-i: as stripe-h with ``sg13g2_buf_4`` leaves.
- stripe-k: as stripe-i with the north band at least 170 um deep (``north_band``).

Stripe-g, stripe-h and stripe-i reached global route with 1,618 to 1,728 overflows
in the north band around x = 590 to 700 um, where release 1.1 and stripe-f had
none, and the repair after global route then ran for over 50 minutes inside its
first iteration, rerouting each new repeater. They were stopped there. The
floorplan sizes the north band and the unit fences from the synthesized areas: for
the gated netlist the north band came out 155.0 um deep at 0.633 density after
growth, against 162.5 um at 0.618 for release 1.1, and the overflow lay in that
band beside its north pins. Stripe-k, with the band at 170 um, had no overflow and
ran through its second round on release 1.1's outline:

.. list-table::
   :header-rows: 1

   * - figure
     - stripe-j (no gates)
     - stripe-k (gates)
   * - setup after the second round, kit Liberty, slow
     - -0.086 ns
     - -0.549 ns
   * - hold after the second round, fast
     - +0.060 ns
     - +0.056 ns
   * - clock network, routed (flow report)
     - 9.76 mW
     - 7.54 mW, 98 gates
   * - flip-flops, routed
     - 17.32 mW
     - 13.42 mW
   * - partition total, routed (flow report)
     - 47.92 mW
     - 41.64 mW
   * - standard-cell area, utilization on release 1.1's outline
     - 632,014 um2, 49.9%
     - 607,902 um2, 48.0%

The gates save another 6.3 mW a partition, about 25 mW for the block, but stripe-k
misses setup by 0.549 ns on stage 1's ``out_value[0]`` into stage 2's
``p_reserve`` and ``p_base[0]``, the registers that take the useful skew into stage
2. Those sets are gated, and their extra clock buffers now stand behind a gate
that the flow tapped from the core tree, so the skew that they get differs from
the ungated tree's. The target is met without the gates (stripe-j), so release 2.0
keeps gating off in the settings (``clock_gate_min``) until those paths are closed
with it; the outline would then be derived once more from stripe-k's growth
(607,902 against 457,538 um2 at synthesis, 1.329).

Top trunk (run top-trunk16)
---------------------------

The top's registers are balanced to the partitions' mean flip-flop latency, so a
slower partition tree makes the column-driver outputs later (review R4-1). On the
folded RTL with release 1.1's partition views, the top's clock tree with the new
buffers put the partition pins at 1.217 to 1.222 ns with the ``sg13g2_buf_8``
trunk, and at 1.101 to 1.120 ns with ``sg13g2_buf_16`` (15 trunk buffers, about
0.3 mW). The top's registers followed, from a mean of 3.193 to 3.073 ns. The trunk
keeps ``sg13g2_buf_16``.

Top on stripe-f (run top-f)
---------------------------

Run top-f builds the folded top (release 1.1's RTL) on stripe-f's views through its
ECO and second round, with the new trees and the ``sg13g2_buf_16`` trunk, four
threads, and then ``make handoff`` on both levels' databases. The partition pins
see the clock at 1.09 to 1.11 ns, and the top's registers at a mean of 3.11 ns
against the partitions' 3.06 ns. The flow reads +0.135 ns of setup and +0.067 ns
of hold after the round, at slow and fast with the kit's Liberty. The hand-off
pin check passes (11 views, 264 ports, 0 differences), and the port slacks at slow
compare with release 1.1's hand-off as follows.

.. list-table::
   :header-rows: 1

   * - ports, slow
     - release 1.1 source
     - release 1.1 hand-off
     - top-f source
     - top-f hand-off
   * - ``col_*`` setup
     - +0.229 ns
     - +0.026 ns
     - +1.278 ns
     - +1.085 ns
   * - ``col_*`` hold (fast)
     - +0.168 ns
     - +0.091 ns
     - +0.102 ns
     - +0.049 ns
   * - AHB outputs setup
     - +7.031 ns
     - +6.963 ns
     - +6.987 ns
     - +6.932 ns

The top's own cells take 4.31 mW in the flow's report after the round (clock
network 2.26 mW in 182 cells, flip-flops 1.80 mW, logic 0.25 mW), with the activity
of the top's synthesized netlist and the partitions' RTL running the top bench's
workload test. Release 1.1's top took 6.84 mW at sign-off (clock network 4.07 mW).
Sign-off's power check alone on top-f gives 4.938 mW, with a note that the
partitions count only as far as their Liberty states, so the figure is the top's
own cells. On stripe-f's partition the same check alone gives 56.497 mW. Four
stripe-j partitions (57.637 mW each) and top-f's top come to about 235.5 mW against
238.7 mW. Neither level of top-f is signed off, and the hold margin of the
``col_*`` outputs at fast fell from +0.091 to +0.049 ns in the hand-off view.

Leaves of sg13g2_buf_4 (run stripe-j)
-------------------------------------

Run stripe-j repeats stripe-f with ``sg13g2_buf_4`` leaves (cts-a's leaves without
the dummy loads), five threads.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - stripe-f (``buf_2`` leaves)
     - stripe-j (``buf_4`` leaves)
   * - setup after the ECO, kit Liberty, slow
     - +0.056 ns
     - -0.213 ns
     - -0.122 ns
   * - setup after the second round
     - not run
     - -0.281 ns
     - -0.086 ns
   * - hold after the second round, fast
     - not run
     - +0.061 ns
     - +0.060 ns
   * - clock network, routed (flow report)
     - 20.62 mW
     - 8.78 mW
     - 9.76 mW
   * - partition total, routed (flow report)
     - 58.91 mW
     - 46.79 mW
     - 47.92 mW
   * - standard-cell area, utilization
     - 657,156 um2, 51.9%
     - 629,949 um2, 49.7%
     - 632,014 um2, 49.9%

The remaining misses of stripe-j are the same paths, stage 1's ``out_value[3]``
into stage 2's ``p_base[0]`` (-0.122 to -0.010 ns after the ECO), and the
detector's ``out_value[0]`` into stage 1's ``loop_move`` (-0.057 ns). The useful
skew into stage 2 was set for the old tree and is to be set again for this one.
With the SRAMs at sign-off's figure the partition comes to about 57.4 mW. Sign-off's
power check on stripe-j's routed partition (``signoff run signoff/ffc_stripe.toml
--only power``, its own extraction and gate-level workload activity) gives
57.637 mW, under the goal of 58.2 mW and 10.85 mW below release 1.1's 68.49 mW.
It notes that its activity comes from a run without cell delays, so glitch power
is left out, as at release 1.1. No other check of sign-off was run on stripe-j.
Four such partitions and top-f's own cells (4.938 mW at sign-off's power check) come
to about 235.5 mW, under 238.7 mW.
The flow takes ``sg13g2_buf_4`` leaves.

Release 2.0's outline (runs stripe-n and stripe-n3)
---------------------------------------------------

``flow/outline.py`` with stripe-j's growth of 1.333 gives partitions of 997.92 x
1719.90 um and a top of 4097.28 x 1863.54 um (``doc/specification.rst``, Outline
after the recovery). Run stripe-n placed the partition on it with the north band
at its old minimum: the band came out 155 um deep, and the floorplan check failed
its density at 65.1% against 65%. Run stripe-n3 sets the band to at least 170 um:
the placed partition passes all 27 items of the floorplan check, at 49.9% of the
core less SRAMs after placement (the routed figure grows with the tree and repair).
The top's floorplan and grid on the new partition views (placement abstract) gave
a Metal4 strap pitch of 38.025 um for the 1026.72 um partition pitch, and
``signoff/mahogany_ffc.power.toml`` was written again from that grid with
``scripts/power_sources.py`` (1,656 feed points).

Stripe-n, with its 155 um north band, was then routed through its ECO and second
round on the new outline (six threads):

.. list-table::
   :header-rows: 1

   * - figure
     - stripe-j (release 1.1's outline)
     - stripe-n (release 2.0's outline)
   * - setup after the second round, kit Liberty, slow
     - -0.086 ns
     - -0.147 ns
   * - hold after the second round, fast
     - +0.060 ns
     - +0.061 ns
   * - routed standard-cell area, utilization
     - 632,014 um2, 49.9%
     - 629,744 um2, 51.8% (within 51.5 to 52.5%)
   * - partition total, routed (flow report)
     - 47.92 mW
     - 47.72 mW
   * - sign-off's power check alone
     - 57.637 mW
     - 57.459 mW

The routed utilization lands in the band. The committed configuration differs
from stripe-n only in the north band's depth (170 um, stripe-n3), which moves 15 um
of height from the interface bands to the north band.

Useful skew for the new tree (run stripe-j-skew1)
-------------------------------------------------

Run stripe-j-skew1 repeats stripe-j's ECO on its routed database with stage 2's
``p_base[0]`` registers taking two ``sg13g2_buf_2`` at the ECO instead of one
(``flow/ffc_stripe/skew.tcl``, ``eco_useful_skew``). After the ECO the stage 1 into
stage 2 paths pass, and the worst paths are now the detector's ``out_value[0]``
into stage 1's ``loop_move`` (-0.136 ns; stripe-j had -0.057 ns there) and stage
2's ``loop_move`` into its ``moved`` (-0.014 ns). Run stripe-j-skew2 also gives
stage 1's ``loop_move`` one buffer at the ECO. After the ECO it reads -0.086 ns
(stripe-j: -0.122 ns, stripe-j-skew1: -0.136 ns): the detector path passes, and
the worst paths are again stage 1's ``out_value[1]`` into stage 2's ``p_base[0]``
(-0.086 to -0.016 ns) and stage 1's own loop (-0.015 ns). Its second round was not
run. The committed ``skew.tcl`` is unchanged; the useful skew is to be set for the
new tree on the new outline.

Top on the new outline (run top-n)
----------------------------------

Run top-n builds the folded top on stripe-n's views, so on the derived die of
4097.28 x 1863.54 um with its pins and grid taken by query, through its ECO and
second round (six threads), and then ``make handoff``. Its global route has no
overflow and its detailed route no violation. After the round the flow reads
+0.093 ns of setup and +0.044 ns of hold (kit Liberty). The hand-off pin check
passes (11 views, 264 ports, 0 differences).

.. list-table::
   :header-rows: 1

   * - ports
     - release 1.1 hand-off
     - top-f hand-off
     - top-n hand-off
   * - ``col_*`` setup, slow
     - +0.026 ns
     - +1.085 ns
     - +0.705 ns
   * - ``col_*`` hold, fast
     - +0.091 ns
     - +0.049 ns
     - +0.140 ns
   * - AHB outputs setup, slow
     - +6.963 ns
     - +6.932 ns
     - +7.232 ns

The top's own cells take 4.19 mW in the flow's report after the round (clock
network 2.15 mW, flip-flops 1.81 mW, logic 0.24 mW), and 4.826 mW at sign-off's
power check alone. Four stripe-n partitions (57.459 mW each) and top-n's own cells
come to 234.66 mW against 238.7 mW. Flat timing across both levels
was not run on top-n, since it reads sign-off's extractions, which only a sign-off
run writes.

Flat reports on stripe-n under top-n
------------------------------------

Sign-off's parasitics, slack and clock checks were run alone on stripe-n and on
top-n, and ``make flat-timing clock-tree-report`` then read their netlists and
extractions. Sign-off's slack check passes the partition at +0.094 ns of setup
and +0.072 ns of hold, with the cell Liberty that it reads. Flat timing, on the kit's
Liberty, fails on the partition's own path::

    FAIL  setup slack -0.147 ns in core_clk at u_stripe1/g_stage[2].u_stage.p_base[0][4]_reg/D

The clock-tree report passes the core clock at 0.701 ns of skew and 3.469 ns of
insertion at slow, but the partition's span is over its share::

    core_clk   slow   partition      0.628     0.620  over     largest span of one partition's flops
    core_clk   slow   trunk          0.054     0.100  within   spread of the partitions' clock entries
    core_clk   slow   registers      0.000     0.080  within   top registers 3.094 to 3.346 against ...

The failing path starts at stage 1's ``out_value[0]`` (``sg13g2_sdfrbpq_2``),
whose output runs 384 um north with 0.19 pF of wire. The flip-flop takes 0.82 ns
to its Q at a slew of 0.626 ns, and the ``sg13g2_buf_8`` at the far end another
0.41 ns. The ECO only sizes cells, and no larger scan flip-flop exists, so the
wire stays undriven. The capture leaf also stands 0.36 ns before the launch leaf in
the tree, ahead of the three useful-skew buffers.

Long register outputs at the ECO (runs stripe-n-long and stripe-p)
------------------------------------------------------------------

The ECO now gives each flip-flop whose output net spans more than 150 um, on a
path with less than its 0.25 ns margin, a ``sg13g2_buf_8`` beside it. Run
stripe-n-long repeats stripe-n's ECO and round on its route (four threads) with
that step. Run stripe-p builds the committed sources, with the 170 um north band,
from synthesis through the round at eight threads, as ``make signoff`` does.

.. list-table::
   :header-rows: 1

   * - run
     - buffered outputs
     - after the ECO (kit)
     - after the round (kit)
     - hold after the round
     - sign-off slack check
   * - stripe-n
     - none
     - -0.198 ns
     - -0.147 ns
     - +0.061 ns
     - +0.094 / +0.072 ns
   * - stripe-n-long
     - 31
     - -0.125 ns
     - -0.040 ns
     - +0.065 ns
     - not run
   * - stripe-p
     - 21
     - -0.027 ns
     - +0.034 ns
     - +0.060 ns
     - +0.183 / +0.069 ns

Stripe-p stands at 51.9% (631,159 um\ :sup:`2` of standard cells), inside the
floorplan check's band. Its span under top-n's top is 0.682 ns at slow and the
core clock's skew 0.754 ns, against the 0.8 ns limit, so the shares of the core
skew were set to 0.70, 0.07 and 0.03 ns (``doc/specification.rst``, Core skew
budget). After stripe-n-long's round the worst paths are stage 2's own loop
(``loop_move[1]`` to ``moved[0][48]``, -0.040 ns) and stage 1's ``out_value[2]``
into stage 2's ``p_base[0]`` (-0.037 ns). A second round on stripe-n-long's
database stopped in detailed routing (``DRT-0352``, input route guides are
congested), so the flow keeps one round.

Sign-off previews of stripe-p and top-p
---------------------------------------

Before the release build, the whole of sign-off ran on stripe-p (four threads) and
then on top-p, the top built on stripe-p's views by the same commands at eight
threads. The partition passed 27 checks and failed two::

    FAIL  drc          3 of 4 items passed, 1281 s
            fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (226.56, 1164.91) in ffc_stripe
    FAIL  record       9 of 15 items passed, 0 s
            fail power_mw: 57.516, recorded as 68.488 (within 1.37)

The record holds release 1.1's figures, which release 2.0 moves on purpose (power,
areas, wire length and excepted endpoints), so both levels were recorded again from
these previews (``signoff run --record``). The DRC marker sits on net
``g_stage[2].u_stage._9463_``. Its detailed route joined an off-track pin access at
x = 226.555 um to its via on the track at 226.56 um with a 5 nm jog, which left
two corners of the same net 0.2099 um apart. The router's own check does not see
it. The round now routes the nets that ``flow/LEVEL/reroute.tcl`` names again
with the nets that it changed. Rerouted so on stripe-p's ECO database (eight
threads, as the release build runs), the net lies on the track at 226.56 um with
no jog, the round's timing is unchanged (+0.034 ns, +0.060 ns, kit), and
sign-off's routing and LVS checks pass.

The rerouted partition (run stripe-p2) then passed the whole of sign-off, 29
checks, with 57.516 mW, +0.183 ns of setup and +0.069 ns of hold. The top built on
its views at eight threads (run top-p2) passed the whole of sign-off too, 30 checks,
with the four partitions: 234.857 mW against 238.7 mW, +0.395 ns of setup and
+0.065 ns of hold, bench 20 of 20 and faults 2 of 2. Both were run outside the
repository's own folder, so ``lock`` read N/A, and both wrote the figures that
``runs/signoff.csv`` now records. These are previews of the release build, not it.
