Implementation runs
===================

The flow (``Makefile`` and ``flow/``) takes each level from synthesis through
routing, an ECO on the routed database and GDS. The records below hold the
runs that decided something.
Setup figures are at the slow corner with 5 % OCV and the SDC's uncertainties,
on placement parasitics and ideal clocks. Hold is at the fast corner and is not
repaired before the clock tree. Overflow is the total of a global route with
the flow's layer adjustments. Sign-off figures are on extracted parasitics at
the slow corner with its maximum RC. DRC is the router's own count after
detailed routing. Figures marked kit are the flow's own after the ECO, with the
kit's cell Liberty (revision 0.1.4) on our extraction scaled as sign-off scales it.

The stand-in runs used the real elastic buffer and lane capture with
simplified units, before the pixel path RTL existed, and the committed SDC with
input delays added on ``test_mode``, ``scan_en`` and ``lane_rst_n``. Cell counts
are after synthesis, and area is the placed standard-cell area.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS core_clk (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - cells
     - record
   * - standin-a
     - partition (stand-in)
     - detailed placement
     - -3.689
     - -607.05
     - -0.514
     - 0
     - not routed
     - not recorded
     - 9,028
     - ``place_repair.rst``
   * - standin-b
     - partition (stand-in)
     - detailed placement
     - -0.626
     - not recorded
     - -0.517
     - not recorded
     - not routed
     - not recorded
     - 9,028
     - ``place_repair.rst``, ``scan_hookup.rst``
   * - stripe-s3a
     - partition, S = 3
     - global placement failed (GPL-0305)
     -
     -
     -
     -
     - not routed
     -
     - 49,578
     - ``fences.rst``
   * - stripe-s3b
     - partition, S = 3
     - detailed placement
     - -25.849
     - -12,254.99
     - -0.664
     - stopped (GRT-0228)
     - not routed
     - not recorded
     - 53,719
     - ``fences.rst``
   * - stripe-s2
     - partition, S = 2
     - detailed placement
     - -2.233
     - -419.13
     - -0.650
     - 11,866
     - not routed
     - 657,327
     - 40,227
     - ``stripe_s2.rst``
   * - stripe-s2-norebuffer
     - partition, S = 2
     - detailed placement
     - -4.311
     - -965.06
     - -0.650
     - 11,382
     - not routed
     - not recorded
     - 40,227
     - ``stripe_s2.rst``
   * - stripe-s2-loops
     - partition, S = 2
     - detailed placement
     - -0.273
     - -11.26
     - -0.657
     - 3,133
     - not routed
     - 607,258
     - 34,892
     - ``stage_timing.rst``
   * - stripe-grt-free
     - partition, S = 2
     - global route stopped (GRT-0116)
     - -0.517 (tree)
     - -18.08
     - +0.069
     - 4,293
     - not routed
     - not recorded
     - 34,892
     - ``bands.rst``
   * - stripe-slabs
     - partition, S = 2
     - detailed placement
     - -43.372
     - not recorded
     - not repaired
     - not run
     - not routed
     - not recorded
     - 34,892
     - ``bands.rst``
   * - stripe-bands-a
     - partition, S = 2
     - detailed placement
     - -2.680
     - not recorded
     - not repaired
     - not run
     - not routed
     - not recorded
     - 34,892
     - ``bands.rst``
   * - stripe-bands
     - partition, S = 2
     - routed, GDS, full sign-off
     - -1.033 (sign-off, extracted)
     - -120.9
     - met (sign-off)
     - 0
     - 0 router violations
     - 656,856
     - 34,892
     - ``route.rst``

   * - stripe-dup
     - partition, S = 2, three copies of ``pair_upward`` (not kept)
     - clock tree, then global route in a scratch session
     - -1.53 (global route, before repair)
     - -278.58
     - not recorded
     - not recorded
     - not routed
     - not recorded
     - 35,068
     - ``estimates.rst``
   * - stripe-handoff
     - partition, S = 2, output registers in the next unit's band (not kept)
     - global route, stopped in repair
     - -2.232 (global route, before repair)
     - -271.33
     - -0.191 (before repair)
     - not recorded
     - not routed
     - not recorded
     - 35,065
     - ``estimates.rst``
   * - stripe-rc
     - partition, S = 2, outline for 52%
     - routed, ECO, GDS; sign-off timing checks
     - -1.263 (sign-off, extracted)
     - -46.89
     - met (flow, extracted)
     - 0
     - 0 router violations
     - 674,763
     - 35,063
     - ``estimates.rst``
   * - stripe-eco
     - partition, S = 2, outline for 52%
     - routed, ECO, GDS, full sign-off
     - -0.408 (sign-off, extracted)
     - -5.93
     - met (+0.052, sign-off)
     - 0
     - 0 router violations
     - 675,530
     - 35,065
     - ``estimates.rst``
   * - top-eco
     - top, S = 2, outline for 52%
     - routed, ECO, GDS, full sign-off
     - -0.139 (sign-off, extracted)
     - not recorded
     - met (sign-off)
     - 0 (global route)
     - 0 router violations
     - not recorded
     - 2,289 at synthesis
     - ``estimates.rst``
   * - top-lim
     - top, S = 2, outline for 52%, tighter electrical limits in the flow
     - routed, ECO, GDS, full sign-off
     - met (sign-off, extracted)
     - 0
     - met (sign-off)
     - 0 (global route)
     - 0 router violations
     - not recorded
     - 2,289 at synthesis
     - ``estimates.rst``
   * - top-rc
     - top, S = 2, outline for 52%
     - routed, ECO, GDS; sign-off timing, power and IR checks
     - -0.418 (sign-off, extracted)
     - not recorded
     - -0.061 (output hold, fast); -0.874 in shift
     - 0 (global route)
     - 0 router violations
     - not recorded
     - 2,289 at synthesis
     - ``estimates.rst``
   * - top-bands
     - top, S = 2
     - routed, GDS, full sign-off
     - -1.578 (sign-off, extracted)
     - -1.578
     - -0.880
     - 4 (global route)
     - 0 router violations
     - not recorded
     - 2,275 at synthesis
     - ``top_route.rst``
   * - top-s2
     - top, S = 2
     - detailed placement
     - -0.232
     - -30.34 (lane groups included)
     - -0.338
     - 68
     - not routed
     - 53,685
     - 2,275
     - ``top_s2.rst``
   * - stripe-flip
     - partition, S = 2, detector's SRAM facing north
     - routed, ECO, GDS, full sign-off
     - -0.202 (sign-off, extracted)
     - not recorded
     - met (sign-off)
     - 0
     - 0 router violations
     - not recorded
     - 35,065
     - ``closure.rst``
   * - stripe-skew
     - partition, S = 2, useful skew into stage 2
     - routed, ECO, GDS, full sign-off
     - -0.069 (sign-off, extracted)
     - -0.22
     - met (sign-off)
     - 0
     - 0 router violations
     - not recorded
     - 35,065
     - ``closure.rst``
   * - stripe-margin
     - partition, S = 2, ECO setup margin 0.35 ns
     - routed, ECO, GDS, full sign-off
     - +0.039 (sign-off, extracted)
     - 0
     - +0.047 (sign-off, slow)
     - 0
     - 0 router violations
     - 683,680
     - 35,065
     - ``closure.rst``
   * - stripe-rcmax
     - partition, S = 2, ECO of stripe-margin on sign-off's corner capacitance
     - ECO, timing sign-off only
     - +0.073 (sign-off, extracted)
     - not recorded
     - +0.048 (sign-off)
     - 0
     - 0 router violations
     - not recorded
     - 35,065
     - ``closure.rst``
   * - stripe-tap
     - partition, S = 2, as stripe-rcmax with the detector's outputs clocked early (6 threads)
     - ECO, flow only
     - -0.109 (flow, extracted, Liberty 0.1.4)
     - not recorded
     - +0.072 (flow)
     - 0
     - not recorded
     - not recorded
     - 35,065
     - ``closure.rst``
   * - top-margin
     - top, S = 2, on the views of stripe-margin
     - routed, ECO, GDS, full sign-off
     - +0.112 (sign-off, extracted)
     - 0
     - +0.070 (sign-off)
     - 0 (global route)
     - 0 router violations
     - 74,730
     - 2,289 at synthesis
     - ``closure.rst``
   * - stripe-clean
     - partition, S = 2, make signoff from a clean checkout
     - routed, ECO, GDS, full sign-off
     - +0.198 (sign-off, extracted)
     - 0
     - +0.049 (sign-off, fast)
     - 0
     - 0 router violations
     - 686,776
     - 35,065
     - ``clean.rst``
   * - top-clean
     - top, S = 2, on the views of stripe-clean
     - routed, ECO, GDS, full sign-off
     - +0.315 (sign-off, extracted)
     - 0
     - +0.104 (sign-off)
     - 0
     - 0 router violations
     - 76,769
     - 2,289 at synthesis
     - ``clean.rst``
   * - stripe-ties
     - partition, ties merged after global placement
     - routed, ECO, partial sign-off
     - -0.333 (kit), -0.089 (sign-off)
     - -3.17 (kit)
     - +0.037 (kit)
     - not recorded
     - not recorded
     - 657,493
     - 35,065
     - ``skew_area.rst``
   * - stripe-tieco
     - partition, stripe-clean's route, ties merged at the ECO
     - routed, ECO
     - -0.107 (kit)
     - -0.55 (kit)
     - +0.022 (kit)
     - 0
     - not recorded
     - 657,161
     - 35,065
     - ``skew_area.rst``
   * - stripe-ecoskew
     - partition, as stripe-tieco with p_base[0] one buffer later at the ECO
     - routed, ECO, GDS
     - -0.032 (kit)
     - -0.04 (kit)
     - +0.031 (kit)
     - 0
     - 0 router violations
     - not recorded
     - 35,065
     - ``skew_area.rst``
   * - stripe-ecoskew2
     - partition, as stripe-ecoskew with stage 2's loop_move one buffer later
     - routed, ECO, GDS, full sign-off
     - +0.198 (sign-off), +0.056 (kit)
     - 0
     - +0.035 (sign-off, fast)
     - 0
     - 0 router violations
     - 657,156
     - 35,065
     - ``skew_area.rst``
   * - top-tree-a
     - top, on stripe-clean's views, leaves balanced at the clock tree stage
     - routed, ECO, GDS
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 2,289 at synthesis
     - ``skew_area.rst``
   * - top-tree
     - top, on stripe-clean's views, leaves and pins balanced at the ECO
     - routed, ECO, GDS
     - -0.008 (flat, kit)
     - not recorded
     - +0.016 (flat, kit, fast)
     - not recorded
     - not recorded
     - not recorded
     - 2,289 at synthesis
     - ``skew_area.rst``
   * - top-ecoskew
     - top, on stripe-ecoskew's views
     - routed, ECO, GDS
     - +0.029 (kit)
     - 0
     - +0.012 (kit)
     - not recorded
     - not recorded
     - not recorded
     - 2,289 at synthesis
     - ``skew_area.rst``
   * - top-close-a
     - top, on stripe-ecoskew2's views
     - routed, ECO, GDS
     - -0.698 (kit)
     - not recorded
     - +0.035 (kit)
     - not recorded
     - not recorded
     - not recorded
     - 2,289 at synthesis
     - ``skew_area.rst``
   * - top-close
     - top, on stripe-ecoskew2's views, hold repaired only at the ECO
     - routed, ECO, GDS
     - -0.118 (kit)
     - -0.23 (kit)
     - -0.080 (kit)
     - not recorded
     - 0 router violations
     - not recorded
     - 2,289 at synthesis
     - ``skew_area.rst``
   * - top-round
     - top, on stripe-ecoskew2's views, with the ECO round
     - routed, ECO, ECO round, GDS
     - +0.208 (sign-off)
     - 0
     - +0.055 (sign-off)
     - not recorded
     - 0 router violations
     - 73,721 (sign-off)
     - 2,289 at synthesis
     - ``top_round.rst``
   * - stripe-release
     - partition, ``make signoff`` at 7fa6414
     - routed, ECO, GDS, sign-off
     - +0.198 (sign-off)
     - 0
     - +0.035 (sign-off)
     - 0
     - 0 router violations, sign-off DRC clean
     - 657,156 (sign-off)
     - 35,065 at synthesis
     - ``release.rst``
   * - top-release
     - top, ``make signoff`` at 7fa6414
     - routed, ECO, ECO round, GDS, sign-off
     - +0.208 (sign-off)
     - 0
     - +0.055 (sign-off)
     - 0
     - 0 router violations, sign-off DRC clean
     - 73,721 (sign-off)
     - 2,289 at synthesis
     - ``release.rst``
   * - eco1-trial
     - top, release 1.1's first patch on top-release's ``11_round.odb``
     - ECO patch, route, repair, GDS, trial sign-off
     - +0.212 (sign-off)
     - 0
     - +0.055 (sign-off)
     - 0
     - 0 router violations, sign-off DRC clean
     - 62 cells added
     - 2,326 at synthesis
     - ``eco1.rst``
   * - eco1-wide
     - top, patch that also drops a line whose stripes disagree in column 0
     - ECO patch, route (stopped)
     - none
     - none
     - none
     - 0
     - 19 antenna violations, second route not converged in 15 minutes
     - 149 cells added
     - none
     - ``eco1.rst``
   * - eco1
     - top, release 1.1's patch on top-release's ``11_round.odb``
     - ECO patch, route, repair, GDS, sign-off (FAIL: gatesim, faults; open: bench, coverage, mutants)
     - +0.242 (sign-off)
     - 0
     - +0.055 (sign-off)
     - 0
     - 0 router violations, sign-off DRC clean
     - 74,819 (sign-off), 116 cells added, 25 removed
     - 2,328 at synthesis
     - ``eco1.rst``
   * - eco1-resets
     - top, release 1.1's patch with the reset fixes and three new clock leaves, on
       top-release's ``11_round.odb`` (working build)
     - ECO patch, route, repair, GDS, sign-off (PASS, 32 passed)
     - +0.219 (sign-off)
     - 0
     - +0.055 (sign-off)
     - 0
     - 0 router violations, sign-off DRC clean
     - 75,479 (sign-off), 153 cells added, 25 removed
     - 2,362 at synthesis
     - ``eco1.rst``
   * - clean-1.1
     - both levels and the ECO, one ``make signoff`` in a new clone
     - GDS, sign-off of ``ffc_stripe``, ``mahogany_ffc`` and ``mahogany_ffc_eco1``, own reports
     - +0.208 (1.0), +0.219 (1.1) (sign-off)
     - 0
     - +0.055 (1.0 and 1.1) (sign-off)
     - 0
     - 0 router violations, sign-off DRC clean
     - 73,721 (1.0), 75,479 (1.1) (sign-off)
     - 2,289 and 2,362 at synthesis (top)
     - ``release11.rst``
   * - cts-a to cts-f
     - partition, release 1.1's placement, clock tree with other buffers (four threads each)
     - clock tree
     - +0.027 to +0.057
     - not recorded
     - +0.070 to +0.077 (placement estimate)
     - not routed
     - not routed
     - not recorded
     - 35,063 at synthesis
     - ``power.rst``
   * - stripe-f
     - partition, cts-f's trees, release 1.1's outline, second ECO round
     - ``11_round``
     - -0.281 (kit)
     - not recorded
     - +0.061
     - 0
     - not recorded
     - 629,949 (49.7%)
     - 35,063 at synthesis
     - ``power.rst``
   * - stripe-j
     - partition, as stripe-f with ``sg13g2_buf_4`` leaves
     - ``11_round``
     - -0.086 (kit)
     - not recorded
     - +0.060
     - 0
     - not recorded
     - 632,014 (49.9%)
     - 35,063 at synthesis
     - ``power.rst``
   * - stripe-j-skew1
     - partition, stripe-j's routed database, ECO with two buffers instead of one on stage 2's ``p_base[0]``
     - ``10_eco``
     - -0.136 (kit)
     - not recorded
     - +0.032
     - not recorded
     - not recorded
     - not recorded
     - 35,063 at synthesis
     - ``power.rst``
   * - stripe-j-skew2
     - partition, as stripe-j-skew1 with one more buffer on stage 1's ``loop_move``
     - ``10_eco``
     - -0.086 (kit)
     - not recorded
     - +0.039
     - not recorded
     - not recorded
     - not recorded
     - 35,063 at synthesis
     - ``power.rst``
   * - stripe-g
     - partition, clock gates, the builder's latency balance
     - global route (stopped in its repair)
     - -1.553 before repair
     - not recorded
     - -0.264 before repair
     - 1,728
     - not routed
     - not recorded
     - 32,558 at synthesis
     - ``power.rst``
   * - stripe-h
     - partition, clock gates tapped from the core tree
     - global route (stopped in its repair)
     - -1.346 before repair
     - not recorded
     - -0.222 before repair
     - 1,618
     - not routed
     - not recorded
     - 32,558 at synthesis
     - ``power.rst``
   * - stripe-i
     - partition, as stripe-h with ``sg13g2_buf_4`` leaves
     - global route (stopped in its repair)
     - -1.521 before repair
     - not recorded
     - -0.002 before repair
     - 1,653
     - not routed
     - not recorded
     - 32,558 at synthesis
     - ``power.rst``
   * - top-f
     - top, folded RTL, stripe-f's views, new trees, ``sg13g2_buf_16`` trunk
     - ``11_round``, hand-off views
     - +0.135 (kit)
     - not recorded
     - +0.067 (kit)
     - not recorded
     - not recorded
     - not recorded
     - 2,360 at synthesis
     - ``power.rst``
   * - stripe-k
     - partition, clock gates tapped from the core tree, ``sg13g2_buf_4`` leaves, north band 170 um
     - ``11_round``
     - -0.549 (kit)
     - not recorded
     - +0.056
     - 0
     - not recorded
     - 607,902 (48.0%)
     - 32,558 at synthesis
     - ``power.rst``
   * - stripe-n
     - partition on release 2.0's outline (997.92 x 1719.90 um), north band 155 um
     - ``11_round``
     - -0.147 (kit)
     - not recorded
     - +0.061
     - 0
     - not recorded
     - 629,744 (51.8%)
     - 35,063 at synthesis
     - ``power.rst``
   * - stripe-n3
     - partition on release 2.0's outline, north band 170 um
     - detailed placement, floorplan check 27 of 27
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - 607,233 placed (49.9%)
     - 35,063 at synthesis
     - ``power.rst``
   * - stripe-n-long
     - partition, stripe-n's route, ECO with long register outputs buffered
     - ``11_round``
     - -0.040 (kit)
     - -0.10 (kit)
     - +0.065 (kit)
     - not recorded
     - not recorded
     - not recorded
     - 35,063 at synthesis
     - ``power.rst``
   * - stripe-p
     - partition, committed sources at a1c7044 (north band 170 um), eight threads
     - ``11_round``, sign-off parasitics, slack and clocks alone
     - +0.034 (kit), +0.183 at sign-off
     - 0.00 (kit)
     - +0.060 (kit), +0.069 at sign-off
     - 0
     - 0
     - 631,159 (51.9%)
     - 35,063 at synthesis
     - ``power.rst``
   * - top-p
     - top on stripe-p's views, eight threads
     - ``11_round``, sign-off's checks in preview
     - +0.218 (kit), +0.388 at sign-off
     - not recorded
     - +0.063 (kit), +0.065 at sign-off
     - 0
     - 0
     - not recorded
     - 2,362 at synthesis
     - ``power.rst``
   * - stripe-p2
     - stripe-p's ECO database, round with ``reroute.tcl``, eight threads
     - ``11_round``, sign-off
     - +0.034 (kit), +0.183 at sign-off
     - 0.00 (kit)
     - +0.060 (kit), +0.069 at sign-off
     - 0
     - 0 (sign-off DRC clean)
     - 631,159 (51.9%)
     - 35,063 at synthesis
     - ``power.rst``
   * - clean-2.0
     - both levels, ``make signoff`` of ``a4e550f`` from an empty build, eight threads
     - both levels signed off, 11 of 12 steps passed; stopped in the top's power
       report
     - +0.183 / +0.395 at sign-off, flat +0.034 (kit)
     - 0.00 (kit)
     - +0.069 / +0.065 at sign-off, flat +0.043 (kit)
     - 0
     - 0 (sign-off DRC clean)
     - 631,159 (51.9%) / 69,078
     - 35,065 / 2,362 at synthesis
     - ``release20.rst``
   * - clean-2.0d
     - both levels, ``make signoff`` of ``80eae51`` from an empty build, eight threads
     - both levels signed off, 12 of 14 steps passed; ``antenna-gds`` and its fault
       failed on a path fault of their script, mended at ``72ad317``
     - +0.183 / +0.325 at sign-off, flat +0.034 (kit)
     - 0.00 (kit)
     - +0.069 / +0.063 at sign-off, flat +0.052 (kit)
     - 0
     - 0 (sign-off DRC clean)
     - 631,159 (51.9%) / 70,157
     - 35,065 / 2,362 at synthesis
     - ``release20.rst``
   * - clean-2.0e
     - both levels, ``make signoff`` of ``a5b3cbb`` (sources of ``72ad317``) from an
       empty build, eight threads
     - release 2.0: both levels signed off, every step passed
     - +0.183 / +0.325 at sign-off, flat +0.034 (kit)
     - 0.00 (kit)
     - +0.069 / +0.063 at sign-off, flat +0.052 (kit)
     - 0
     - 0 (sign-off DRC clean)
     - 631,159 (51.9%) / 70,157
     - 35,065 / 2,362 at synthesis
     - ``release20.rst``
   * - top-d4
     - top on clean-2.0's partition, diodes beside the gates that partitions drive,
       four threads
     - ``final.gds``, ``make antenna-gds``
     - +0.125 (kit)
     - not recorded
     - +0.064 (kit)
     - 0
     - 0
     - not recorded
     - 2,362 at synthesis
     - ``antenna.rst``
   * - top-d8
     - as top-d4, eight threads
     - ``final.gds``, sign-off, ``make antenna-gds``
     - +0.325 at sign-off
     - not recorded
     - +0.063 at sign-off
     - 0
     - 0 (sign-off DRC clean)
     - 70,157
     - 2,362 at synthesis
     - ``antenna.rst``
   * - top-n
     - top, folded RTL, stripe-n's views, release 2.0's outline (4097.28 x 1863.54 um)
     - ``11_round``, hand-off views
     - +0.093 (kit)
     - not recorded
     - +0.044 (kit)
     - 0
     - 0 router violations
     - not recorded
     - 2,360 at synthesis
     - ``power.rst``
   * - top-trunk16
     - top, folded RTL, release 1.1's partition views, ``sg13g2_buf_16`` trunk
     - clock tree
     - +0.513 (before hold repair)
     - not recorded
     - not repaired
     - not routed
     - not routed
     - not recorded
     - 2,360 at synthesis
     - ``power.rst``

   * - stripe-r
     - partition, mended RTL, north band 166.32 um
     - ECO (stopped); first try at 170 um failed the floorplan's band derivation
     - -0.007 (global route, after repair)
     - not recorded
     - not recorded
     - 0
     - 0 router violations
     - not recorded
     - 35,157 at synthesis
     - ``release21.rst``
   * - clean-2.1
     - partition, ``e075591``, new clone and empty build
     - GDS; sign-off figures only
     - -0.045 (sign-off); -0.225 (kit)
     - not recorded
     - +0.071 (sign-off)
     - 0
     - 0 router violations
     - 632,250
     - 35,159 at synthesis
     - ``release21.rst``
   * - fix-2.1
     - both levels, ``212a2e0``, build folder not empty
     - GDS and sign-off; partition fails ``clocks`` (slew 152.78 ps)
     - +0.131 partition, flat -0.054 (kit)
     - not recorded
     - +0.063 partition, flat +0.061
     - 0
     - 0 (sign-off DRC)
     - 633,367
     - 35,156 at synthesis
     - ``release21.rst``
   * - x22
     - partition, ``54f5c94`` on fix-2.1's route
     - ECO and round
     - -0.266 (kit)
     - not recorded
     - +0.069 (kit)
     - not read
     - not read
     - not recorded
     - as fix-2.1
     - ``release21.rst``
   * - x23
     - partition, ``64d4030`` on fix-2.1's route; top through make at four threads
     - ECO and round; top to GDS
     - -0.020 (kit)
     - not recorded
     - +0.062 (kit)
     - not read
     - not read
     - not recorded
     - as fix-2.1
     - ``release21.rst``
   * - x24
     - partition, ``ed94d1e`` on fix-2.1's route
     - ECO and round, and a second round by hand
     - -0.004 (kit); -0.028 after the second round
     - not recorded
     - +0.064 (kit)
     - not read
     - not read
     - not recorded
     - as fix-2.1
     - ``release21.rst``
   * - x25
     - both levels, ``67d8715`` on fix-2.1's route
     - GDS; top record figures
     - +0.040 (kit)
     - not recorded
     - +0.065 (kit)
     - as fix-2.1
     - not read
     - 633,726
     - 35,156 at synthesis
     - ``release21.rst``
   * - x26, x27
     - top, ECO and round by hand on x25's build
     - final database
     - x27: top +0.374 (flow)
     - not recorded
     - x27: top +0.051 (flow)
     - not read
     - not read
     - not recorded
     - as x25
     - ``release21.rst``
   * - clean-2.1b
     - both levels, ``67d8715``, new clone and empty build
     - GDS, sign-off, ``--release`` and hand-off; core skew 0.814 ns (at most 0.8)
     - +0.130 partition, +0.625 top; flat +0.040 (kit)
     - not recorded
     - +0.064 partition, +0.081 top; flat +0.065
     - 0
     - 0 (sign-off DRC)
     - 633,726
     - 35,156 at synthesis
     - ``release21.rst``
   * - x28
     - both levels, ``513aa24`` on a copy of clean-2.1b's build
     - GDS and sign-off; the round alone ran again
     - +0.130 partition, +0.619 top; flat +0.040 (kit)
     - not recorded
     - +0.064 partition, +0.081 top; flat +0.062
     - 0
     - 0 (sign-off DRC)
     - 633,726
     - 35,156 at synthesis
     - ``release21.rst``
   * - clean-2.1c
     - both levels, ``7659616``, new clone and empty build
     - GDS, sign-off, ``--release`` and hand-off; release 2.1
     - +0.130 partition, +0.619 top; flat +0.040 (kit)
     - not recorded
     - +0.064 partition, +0.081 top; flat +0.062
     - 0
     - 0 (sign-off DRC)
     - 633,726
     - 35,156 at synthesis
     - ``release21.rst``

The outline of each level is derived in ``outline.rst``, and the stage checks
are shown failing on bad inputs in ``checks.rst``. The placed partition is
pictured in ``stripe_s2.png`` and the top in ``top.png``, and the routed levels of
stripe-margin and top-margin in ``stripe_margin.png`` and ``top_margin.png``, and of
stripe-clean and top-clean in ``stripe_clean.png`` and ``top_clean.png``, and of
stripe-ecoskew2 and top-close in ``stripe_ecoskew2.png`` and ``top_close.png``, and
of top-round in ``top_round.png``, the ECO of release 1.1 (run eco1-resets,
rebuilt as clean-1.1) in ``eco1.png``, the folded top on release 2.0's outline
(run top-n) in ``top_n.png``, and the routed top of run clean-2.1b in
``top_clean21b.png`` and of run clean-2.1c (release 2.1) in ``top_release21.png``.
