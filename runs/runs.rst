Runs
====

Each run that decided something has a record in this folder. Slack is at
the slow corner; placed runs are timed with ideal clocks. Area is
standard-cell area of the scan netlist.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cells
     - area (mm2)
   * - r01
     - first full RTL
     - detailed placement
     - +1.70
     - 0
     - not timed
     - not routed
     - not routed
     - 34,429 placed
     - not recorded
   * - r02
     - d5c0bfc, SMOOTH_PASSES = 1
     - detailed placement
     - +0.83
     - 0
     - not timed
     - not routed
     - not routed
     - 25,249 placed, 19,497 synthesized
     - 0.460
   * - r03
     - d5c0bfc, SMOOTH_PASSES = 2
     - detailed placement
     - +1.22
     - 0
     - not timed
     - not routed
     - not routed
     - 31,150 placed, 24,417 synthesized
     - 0.613
   * - r04
     - d5c0bfc
     - detailed route (stopped)
     - +1.478 (global route)
     - 0
     - +0.054 (estimate)
     - 30 tracks on 29 edges, none short
     - 34 router violations, all in the grid
     - not recorded
     - not recorded
   * - r05
     - d5c0bfc
     - GDS, whole sign-off
     - +1.393
     - 0
     - +0.042
     - 8 edges by one track, none short
     - 0 (router, DRC with extra rules, LVS)
     - 33,120 placed
     - 0.689 (with repair and tree)
   * - r06
     - d5c0bfc, layout of r05
     - power check
     - as r05
     - as r05
     - as r05
     - as r05
     - as r05
     - as r05
     - as r05
   * - r07
     - 7c028c9 and c1606ed
     - clock tree (power estimate)
     - no negative slack
     - 0
     - not recorded
     - not routed
     - not routed
     - 23,807 synthesized
     - not recorded
   * - r08
     - c44933f (frozen)
     - GDS, whole sign-off
     - +1.284
     - 0
     - +0.047
     - 8 edges, none short
     - 0 (router, DRC, LVS)
     - 33,741 placed, 23,942 synthesized
     - 0.701 (with repair and tree)
   * - r09
     - 569e133 (root clock gates), flow 71991f8
     - GDS, whole sign-off, own checks
     - +0.926
     - 0
     - +0.105
     - 21 edges by one track, none short
     - 0 (router, DRC, LVS; extra DRC rules run apart)
     - 34,458 placed, 24,000 synthesized
     - 0.699 (with repair and tree)
   * - r10
     - fa2f7ad (release run, clean checkout)
     - GDS, whole sign-off, own checks, release run
     - as r09 (same layout)
     - as r09
     - as r09
     - as r09
     - as r09
     - as r09
     - as r09
   * - r11
     - a37aebb (release 1.0, clean checkout; RTL as r09)
     - GDS, whole sign-off, own checks, release run: SIGNOFF PASS
     - as r09 (same layout)
     - as r09
     - as r09
     - as r09
     - as r09; the extra DRC rules 0 markers
     - as r09
     - as r09
   * - r12
     - 4720901 (release 1.1, clean checkout), an ECO on r11's layout
     - ECO to GDS, whole sign-off with the frozen check, own checks,
       release run: SIGNOFF PASS
     - +0.879
     - 0
     - +0.105
     - none (incremental routes of the ECO)
     - 0 (router, DRC, LVS)
     - 34,883 placed (477 added, 348 of them spares, 60 removed), 24,175
       synthesized
     - 0.705 (with repair and tree)
   * - r13
     - 9a84da3 (release 1.2, clean checkout), a metal-only change on
       r12's layout
     - metal-only ECO to GDS, whole sign-off with the frozen check, own
       checks (8 of 8 after the fix of the power harness), release run:
       SIGNOFF PASS
     - +0.879
     - 0
     - +0.105
     - none (incremental routes of 17 nets)
     - 0 (router, DRC with the extra rules, LVS)
     - 34,883 placed (none added, removed or moved), 24,154 synthesized
     - 0.705 (with repair and tree)
   * - r14
     - r13's layout and activity, no build
     - power breakdown by unit, kind and register group, and the plan of
       release 1.3
     - as r13
     - as r13
     - as r13
     - as r13
     - as r13
     - as r13
     - as r13
   * - r15
     - 6da398b (release 1.3, clean checkout), full flow from the new RTL
     - GDS, whole sign-off with the frozen check against release 1.2 and
       the power goal, own checks, release run: SIGNOFF PASS
     - +1.149
     - 0
     - +0.076
     - 8 tracks over on 8 gcell edges, none short of tracks
     - 0 (router, DRC, LVS)
     - 35,958 placed (360 spares), 24,936 synthesized
     - 0.727 (with repair and tree)
   * - r16
     - release 1.3's design, flow of c3b3d44 with the SRAM clock lead
       turned off, ``clk`` at 8.0 ns
     - global route (trial: setup not enforced)
     - -0.517 (512 line buffer reads)
     - -158.6
     - +0.078
     - 2 tracks on 2 gcell edges, none short of tracks
     - not routed
     - not counted
     - not recorded
   * - r17
     - b3bcd20, full flow with the SRAM clock lead, ``clk`` at 8.0 ns
     - GDS and the final netlist's equivalence (proved); sign-off's slack
       and electrical items, run on c3b3d44's layout of the same timing:
       pass
     - +0.095 (sign-off), +0.099 (flow)
     - 0
     - +0.056 (sign-off)
     - 17 tracks on 17 gcell edges, none short of tracks
     - not checked
     - 36,097 placed (360 spares)
     - 0.729 (with repair and tree)
   * - r16b
     - release 1.3's design, flow of 3376fa6 with the SRAM clock lead off,
       ``clk`` at 8.0 ns
     - global route, trial mode
     - -0.499
     - -192.8
     - +0.078
     - 17 tracks on 15 gcell edges, none short of tracks
     - not routed
     - not counted
     - not recorded
   * - r18
     - aaae3a0 (release 1.4, clean checkout), full flow with the SRAM
       clock lead, ``clk`` at 8.0 ns
     - GDS, whole sign-off with the frozen check against release 1.3 and
       the period and power goals, own checks and release run: SIGNOFF
       PASS; the timing items at 10.0 ns (a partial run): 7 of 7 passed
     - +0.080
     - 0
     - +0.080
     - 6 tracks over on 6 gcell edges, none short of tracks
     - 0 (router, DRC, LVS)
     - 35,722 placed (360 spares), 24,881 synthesized
     - 0.727 (with repair and tree)
   * - r19
     - 7570e63 (release 1.5, clean checkouts), release 1.4's RTL and flow,
       the testbench opened
     - GDS in three clean builds, equal to r18's; make signoff: 30 checks
       passed, frozen in error, faults and record cut by the out-of-memory
       killer; release run: 32 passed, SIGNOFF FAIL on frozen alone, whose
       start was refused as equal to the final layout; frozen with release
       1.3's start (c1fb191): passed; own checks: 11 of 11 passed; the timing
       items at 10.0 ns: 7 of 7 passed
     - +0.080
     - 0
     - +0.080
     - 6 tracks over on 6 gcell edges, none short of tracks
     - 0 (router, DRC, LVS)
     - 35,722 placed (360 spares), 24,881 synthesized
     - 0.727 (with repair and tree)
   * - r20
     - f8a1114 (release 1.5, clean checkouts), release 1.4's RTL and flow,
       the testbench with the memory test checks and the ``test_mode`` run
     - GDS in two clean builds, equal to r18's; make signoff with the
       frozen check against release 1.3's pins and outline: SIGNOFF PASS,
       faults 16 of 16; release run: SIGNOFF PASS, 33 passed; own checks: 12 of 12 passed; the
       timing items at 10.0 ns: 7 of 7 passed
     - +0.080
     - 0
     - +0.080
     - 6 tracks over on 6 gcell edges, none short of tracks
     - 0 (router, DRC, LVS)
     - 35,722 placed (360 spares), 24,881 synthesized
     - 0.727 (with repair and tree)
   * - r21a
     - f8a1114's RTL on the 2.2:1 floorplan (working build)
     - routed repair (stopped): the root gate enable of the line buffers
       missed at the slow corner's wire capacitance
     - -0.308
     - -0.308
     - +0.083
     - not recorded
     - 0 (router)
     - not recorded
     - not recorded
   * - r21b
     - r21a with the routed repair on the slow corner's wires
     - GDS (trial)
     - +0.114
     - 0
     - +0.083
     - not recorded
     - 0 (router)
     - not recorded
     - not recorded
   * - r21c
     - the mended RTL (working build)
     - routed repair (stopped): the test-mode ``rst_n`` bound missed in
       shift by 0.108 ns
     - +0.127 (shift -0.108)
     - -0.108 (shift)
     - +0.109
     - not recorded
     - 0 (router)
     - not recorded
     - not recorded
   * - r21
     - 1a5ff2c (release 1.6, clean checkout), the mended RTL, the reset
       synchronizer at the ``rst_n`` pin
     - GDS; make signoff with the release bars and the frozen check
       against release 1.5: SIGNOFF PASS, 33 passed, faults 16 of 16,
       record 17 of 17; own checks: 10 of 11 passed (check-layout: 37,166 routed cells against 36,000); the timing items at 10.0 ns:
       7 of 7 passed
     - +0.164
     - 0
     - +0.106
     - 25 tracks over on 25 gcell edges, none short of tracks
     - 0 (router, DRC, LVS)
     - 36,742 placed (360 spares), 24,876 synthesized
     - 0.735 (with repair and tree)
   * - r22a
     - the settings handshake mended (working build); a ``--record`` run
       of the timing, layout and bench checks
     - GDS; record run: 13 passed
     - +0.184
     - 0
     - +0.101
     - not recorded
     - 0 (router)
     - 36,380 routed, 31,709 placed, 24,783 synthesized
     - 0.733 (with repair and tree)
   * - r22b
     - c8ec55d (clean checkout)
     - make signoff with the release bars, stopped after ``drc``: the
       committed hand-off views were release 1.6's (``rebuilt`` 0 of 6)
     - +0.184
     - 0
     - +0.101
     - not recorded
     - 0 (router, DRC, LVS)
     - as r22a (same files)
     - 0.733
   * - r22
     - 9c4c8fc (release 1.7, clean checkout)
     - GDS; make signoff with the release bars and the frozen check
       against release 1.6: SIGNOFF PASS, 33 passed, faults 16 of 16,
       record 17 of 17; own checks: 10 of 11 passed (check-layout: 36,380
       routed cells against 36,000); the timing items at 10.0 ns: 7 of 7
       passed
     - +0.184
     - 0
     - +0.101
     - 35 tracks over on 32 gcell edges, none short of tracks
     - 0 (router, DRC, LVS)
     - 36,380 routed, 31,709 placed, 24,783 synthesized
     - 0.733 (with repair and tree)

Records
-------

- r01-first-placement.rst: the first full RTL through placement.
- r02-r03-passes.rst: the choice of SMOOTH_PASSES.
- r04-r05-routing.rst: scan chains, clock trees, routing and the first whole sign-off.
- r06-r07-power.rst: power against the idle and quarter-load targets.
- r08-frozen.rst: the frozen RTL to GDS, the whole sign-off and the own checks.
- r09-r10-root-gates.rst: the power measurement window, the root clock gates, and the release run.
- r11-release.rst: the short fabric reset that brought the mutants to their bar, and release 1.0.
- probe-insertion-delay.rst: the clock insertion delay of the hand-off timing views against the clock report's arrivals.
- r12-release.rst: release 1.1 as an ECO on the layout of release 1.0, and its release run.
- r13-release.rst: release 1.2 as a metal-only change on the layout of release 1.1, and its release run.
- r14-power-breakdown.rst: where release 1.2's power goes, and the plan of release 1.3.
- r15-release.rst: release 1.3, a new layout at 23 % less power, and its release run.
- r16-speed-grade.rst: release 1.3's design at 8.0 ns by path class, the plan of the 125 MHz grade and its trial (r17).
- r18-release.rst: release 1.4, the 125 MHz speed grade, and its release run.
- r19-release.rst: release 1.5, the testbench's open cases closed on release 1.4's layout, and its first release run.
- r20-release.rst: the checks of the second mutant draw's last survivors, and release 1.5 signed off.
- r21-release.rst: release 1.6, the stream error and memory test start faults mended on a 2.2:1 die, its trials (r21a to r21c) and its release run.
- r22-release.rst: release 1.7, the settings handshake after a core reset mended, its working build (r22a), the first clean build (r22b) and its release run.

runs/signoff.csv holds the figures of release 1.7's layout, written by a
``--record`` run of the timing, layout and bench checks on the working build
(r22a, committed in c8ec55d), and r22's release run matched it (its check
``record``). r22-signoff.txt (with r22-grade100.txt, its timing at 10.0
ns, and r22-power100.txt, the power and IR drop at 10.0 ns),
r21-signoff.txt (with r21-grade100.txt and r21-power100.txt),
r20-signoff.txt (with r20-release-signoff.txt, its release run, and
r20-grade100.txt, its timing at 10.0 ns), r19-signoff.txt (with r19-release-signoff.txt, its release run,
r19-grade100.txt, its timing at 10.0 ns, and r19-power100.txt, the power
and IR drop at 10.0 ns), r18-signoff.txt (with r18-release-signoff.txt and
r18-grade100.txt), r15-signoff.txt (with r15-release-signoff.txt),
r13-signoff.txt (with r13-release-signoff.txt), r12-signoff.txt,
r11-signoff.txt and r10-signoff.txt hold the lines of their reports.
r18-release-ir.txt is the IR drop check's report of r18, written by
scripts/ir_drop.
