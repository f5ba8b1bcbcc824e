r21: release 1.6, stream error recovery on a 2.2:1 die
=======================================================

Run r21 is the release run of commit 1a5ff2c. Release 1.6 is a new layout
of every layer, made by the full flow, because its RTL mends three design
faults and its die takes the 2.2:1 outline that the specification asks
for. Trials r21a to r21c, on the working build, decided the flow's changes.

The faults and their mends
--------------------------

=====================================  =====================================  ==========================
fault                                  mend                                   test that fails before
=====================================  =====================================  ==========================
A late ``in_vec_sof`` left the vector  The late test and the row that a       ``late_start``,
store's count of luma frames at 0,     frame start takes read the luma        ``late_start_edges``
and one sampled one to three edges     frame start at the edge where the
after ``in_luma_sof`` passed the late  input stage moves its row bases. An
test and took the next frame's row 0.  ``in_vec_sof`` sampled after the
                                       edge that samples ``in_luma_sof`` is
                                       late.
A lost or extra ``in_vec_sol`` moved   Each mark starts the earliest row      ``row_marks``
every later vector row of the frame,   whose deadline has not passed, so a
since marks alone counted the rows.    lost or extra mark damages one row.
A start pending when ``rst_n`` fell,   The core's start synchronizer and its  ``bist`` (starts during a
or written during a core reset,        acknowledge reset to 1, so a pending   core reset)
started a memory test at the release.  request reads as acknowledged and the
                                       fabric drops it.
=====================================  =====================================  ==========================

Each test was seen to fail on the RTL before its mend, for example::

   [143402] MISMATCH frame 2 row 1 block 0 pixel 0: expected 0000 (x 0, y 0), actual 081b (x 27, y 8)
   [47402] MISMATCH frame 0 row 3 block 0 pixel 0: expected f8e5 (x -27, y -8), actual 0000 (x 0, y 0)
   [147318] ERROR bist_done rose after a CONTROL write during rst_n

and passes on the mended RTL. Frame 9 of ``late_start_edges``, whose
``in_vec_sof`` is sampled with its ``in_luma_sof``, first expected row 0
to keep only its first vector. The specification's deadline of rows 0
and 1 keeps the vectors sampled up to the second edge after the frame's
first pixel, so the case frame was corrected to keep three, and the run
passes.

The outline
-----------

The die is 3,775.68 x 1,716.12 um (2.2001:1, 6,479,520 um2), with a core
of 3,654.72 x 1,595.16 um in 422 rows, in place of 3,705.6 x 1,753.92 um
(2.113:1). The starting utilization is 52.4 %. Every signal pin keeps its
edge and order, and moves with the middle of its edge. The floorplan check
holds the ratio to 2.2:1 within 0.1 % and was seen to fail on release
1.5's layout (2.1128:1).

The trials
----------

=======  ===========================  ==============  ==============  ==============
run      change                       func setup      shift setup     hold (fast)
=======  ===========================  ==============  ==============  ==============
r21a     2.2:1 die, release 1.5 RTL   -0.308 ns       +0.825 ns       +0.083 ns
r21b     repair on the slow wires     +0.114 ns       +0.382 ns       +0.083 ns
r21c     mended RTL                   +0.127 ns       -0.108 ns       +0.109 ns
r21      reset synchronizer moved     +0.170 ns       +0.972 ns       +0.106 ns
=======  ===========================  ==============  ==============  ==============

The figures are the flow's own, after the routed repair, with the slow
corner's 12 % more wire capacitance.

* **r21a.** The routed repair read +0.111 ns, but the slow corner's
  extraction gave the enable of the line buffers' root gate
  (``u_linebuf.g_address[0].address[3]`` to ``u_line_root.u_cell``)
  -0.308 ns. The repair extracts at the nominal capacitance, and this path
  drives long wires with slow edges (0.97 ns at the register's output).
  The routed repair's fill share is now a tenth of the slow corner's extra
  capacitance (0.012), which times late paths on the slow corner's wires.
* **r21c.** The mended RTL met the functional mode, but the test-mode
  ``rst_n`` bound of one period missed by 0.108 ns at the recovery of
  ``u_smoother.u_output.out_vector[3]``. Global placement had put the reset
  synchronizer's bypass multiplexer among its loads, 1 mm south of the
  ``rst_n`` pin, and 45 buffers carried ``rst_n`` to it and out to the east
  edge. Global placement now moves the two synchronizer stages and the
  bypass to the spine's north edge below the pin, as release 1.5 had them
  by chance. The bound then holds +0.972 ns.

Sign-off
--------

The build ran from a clean clone of 1a5ff2c beside the locked limits,
with an empty build folder (a link under /var/cache) and an empty home
folder. ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8`` built
release 1.5's layout (``make base``'s first step; its DEF equals r20's,
``609cb448``), ran the full flow to the GDS and the hand-off views, then
the whole sign-off with the release bars, and the own checks
(runs/r21-signoff.txt):

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  frozen       2 of 2 items passed, 325 s
   PASS  power        4 of 4 items passed, 348 s
   PASS  lvs          13 of 13 items passed, 1314 s
   PASS  mutants      2 of 2 items passed, 1317 s
   PASS  drc          3 of 3 items passed, 1368 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       16 of 16 items passed, 2812 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS clover_pva: 33 passed; not applicable: levels

``levels`` does not apply, because the block holds no hardened block of
its own. The record check compared the run with runs/signoff.csv, which
a ``--record`` run of the timing, layout and bench checks on the lead
build had renewed in 1a5ff2c. The working build and r21 give the same files
to the byte (GDS ``85b13916``, DEF ``64ec57fe``, final netlist
``2b8de736``, SPEF ``e154d606``, ``13901048`` and ``0b251ae0`` at the
slow, typical and fast corners).

The frozen check compares the layout with release 1.5's rebuilt DEF and
keeps the ports and the pin order, with no change in either. Its figures
show the new layout: 7,378 cells added, 6,365 removed, 15,483 resized,
29,364 moved and 40,973 nets rerouted.

=============================  ==================  ==================
figure                         release 1.5 (r20)   release 1.6 (r21)
=============================  ==================  ==================
die                            3,705.6 x 1,753.92  3,775.68 x 1,716.12
die ratio                      2.113:1             2.2001:1
setup slack, slow corner       +0.080 ns           +0.164 ns
hold slack, fast corner        +0.080 ns           +0.106 ns
setup slack at 10.0 ns         +2.08 ns            +2.16 ns
workload power, sign-off       16.044 mW           16.055 mW
synthesized cells              24,881              24,876
standard-cell area             727,270 um2         734,761 um2
wire length                    3.434 m             3.481 m
mutants caught, sign-off       26 of 30, 17 of 20  27 of 30, 18 of 20
=============================  ==================  ==================

The own checks then passed 10 of 11: the bench's 24 runs, the scan shift
through the eight chains, the four-state reset, the random starts, the
memory fault sweep on the final netlist, the power ratios, the IR drop,
the clock report, the hand-off timing and the revision ties. The floorplan
check on the routed layout (``check-layout``) failed two of its 100
items:

.. code-block:: text

   check planned size: FAIL (37166 placed cells against about 30000)
   check scan chain 1: stitched in order: FAIL (1 broken links, first after u_sequencer.slot_load$_DFF_PP0_)

The chain is whole: ``slot_load``'s output reaches the next flop's scan
input through one buffer of a repair tree of more than 64 nets, and the
check stopped its trace after 64. Commit 3165682 lets the trace visit
every net of the tree once. On r21's layout chain 1 then passes, and a
copy of the DEF with that scan input cut still fails it. The cell count
is a miss. The tree and the repairs take the layout from 31,811 cells
after detailed placement, where the specification counts the planned
size and CI's floorplan check passes, to 37,166, 1,444 more than
release 1.5's routed layout and over the 36,000 that the check allows.
It stands in signoff/pending.

Power and IR drop
-----------------

========================================  =========  =========  ======
figure                                    r20        r21        limit
========================================  =========  =========  ======
idle standard-cell power                  15.57 %    15.85 %    16 %
idle SRAM power (estimate)                2.35 %     2.35 %     10 %
quarter-load block power (estimate)       37.93 %    38.07 %    40 %
pass-through standard-cell power          15.69 %    15.96 %    16 %
pass-through SRAM power (estimate)        2.42 %     2.42 %     10 %
IR drop at 1.25 x full load, VDD and VSS  0.081 %,   0.092 %,   2 %
                                          0.084 %    0.085 %
idle / quarter at 100 MHz                 14.51 %,   14.68 %,   16 %,
                                          36.59 %    36.67 %    40 %
========================================  =========  =========  ======

The standard cells' frame power at full load rose from 13.07 to 13.46 mW
(clock tree 4.19 mW), and the idle and pass-through ratios with it. The
1,481-cycle lines give 16.01 % and 16.16 % for those two ratios, over
16 %, while the measured 1080p60 frame, which the specification's power
measurement defines, gives 15.85 % and 15.96 %. The 100 MHz figures come
from ``make power-100`` on the working build (runs/r21-power100.txt).

CI
--

``bash .ci/run`` on a clean clone with an empty home folder passed 11 of
11 steps for 1a5ff2c in 1,574 s, beside r21's sign-off, with the rebuild
of the releases after the bench steps (695 s). With the rebuild beside
the bench steps (0f4b4a7) it passed 11 of 11 in 820 s, beside r21's own
checks, and at 8f288e0, whose tested files are the records' commit's, in
782 s on an otherwise idle machine. The placed netlist's proof took 4 to
5 s. The rebuilt releases equal
their records: release 1.5's and 1.4's DEF ``609cb448``, 1.3's
``fe52ca5f`` and 1.0's ``0df4a1cd``.

What failed or went unchecked
-----------------------------

- The own check ``check-layout`` fails on the routed layout's cell count
  (above). Release 1.6 is therefore not signed off in full, although the
  sign-off passed.
- The second mutant draw (``--seed 2``) was not run on the mended RTL.
  The default draw's survivors (4, 19, 21 and 100, and 99, argued
  equivalent) are those of release 1.4's draw, and the project's faults
  catch each of them in r21's fault check.
- The sign-off's bench runs took 46 s, over the 40 s that its bench
  check notes. The new runs (``late_start``, ``late_start_edges``,
  ``row_marks``) are not among its twelve runs, so its mutants do not
  see them; ``make bench`` and CI run them.
- ``make grade-100`` and ``make power-100`` ran on the working build, not in
  r21's clean clone. Its layout files equal r21's by checksum.
- The rebuilt releases 1.2 and 1.1 were built by ``make base`` without
  error, but their DEFs were not compared with their records here.
- ID and REVISION are unchanged, so firmware cannot tell release 1.6 from
  releases 1.2 to 1.5.
