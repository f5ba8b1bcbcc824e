r18: release 1.4, the 125 MHz speed grade
==========================================

Run r18 is the release run of commit aaae3a0. Release 1.4 signs off
``clk`` at 8.0 ns (125 MHz) at the slow corner. It is a new layout of
every layer, made by the full flow from release 1.3's RTL, with the SRAM
clock lead of the r16 plan, and a drop-in for release 1.3: the same pins,
pin order and outline, the same function, registers and ID (0x50564103),
and the same ``hclk``, corners, uncertainty (300 ps setup, 50 ps hold)
and 5 % on-chip variation derate. The same layout also meets 10.0 ns.

The build ran from a clean clone of aaae3a0 beside the locked limits,
with an empty build folder (a link under /var/cache) and an empty home
folder. ``make base`` unpacked release 1.3 (commit 6da398b), built its
layout and ran its ``make base``, which rebuilt releases 1.2, 1.1 and 1.0
from their commits in turn, while ``make layout`` ran the full flow to
the GDS and the hand-off views (394 s for both). Every rebuilt release
equals its record to the byte: 1.3's DEF ``fe52ca5f`` (r15), 1.2's
``9a28cf11`` (r13), 1.1's ``d2893502`` (r12) and 1.0's ``0df4a1cd``
(r11). ``make signoff SIGNOFF_FLAGS=--record`` then ran the whole
sign-off, with the frozen check against release 1.3's layout, and the
own checks. The layout, netlists and parasitics equal to the byte those
of a first clean build of the same flow files (see What failed or went
unchecked), whose views and picture were committed in 6c21379.

Where the time went, and the measures
-------------------------------------

Run r16 took release 1.3's design to global route at
8.0 ns and sorted every endpoint by class. The only class that failed
was the line buffers' read data into their capture registers (512
endpoints, -0.517 ns), because the macros' clock-to-output of 7.3 to
7.6 ns leaves no room in an 8.0 ns cycle. The plan took one measure for
it, the SRAM clock lead (M1), and left the rest to the repair (M2). No
RTL changed, and no cycle of latency was added.

The table gives each class's worst setup slack in the functional mode at
the slow corner for run r16b, r18 at global route and r18's final
layout, all from ``scripts/path_classes`` on the flow's endpoint lists.
Run r16b is r16 again with the release flow (commit 3376fa6, which locks
the revision ties and reports the leads) and the lead off, to global
route. Its repair left the cost array and the smoothing passes just
short as well, by under 0.1 ns. The final list comes from
``make final-classes``, which reads the final layout with its extracted
parasitics.

=============================  =========  =========  =========  =========
class                          r16b grt   r18 grt    r18 final  endpoints
=============================  =========  =========  =========  =========
SRAM read data to capture      -0.499     +0.093     +0.086     688
root clock-gate enable         +0.179     +0.154     +0.069     6
leaf clock-gate enable         +0.829     +1.172     +0.913     231
SRAM address, data, enable     +0.583     +0.794     +0.536     1,627
cost array                     -0.096     +0.215     +0.442     4,497
smoothing loop                 +4.595     +5.100     +5.016     12
smoothing passes               -0.089     +0.137     +0.246     8,496
line buffer control            +1.065     +1.557     +1.431     2,685
AHB crossings                  +6.696     +6.715     +6.642     38
ports                          +0.900     +0.536     +0.856     133
reset bound                    +4.273     +4.084     +3.853     88
=============================  =========  =========  =========  =========

* **M1, the SRAM clock lead**, answers the read class: -0.499 to +0.086
  ns. The tree clocks the eight line buffers 0.64 to 0.73 ns ahead of
  their capture registers in the final layout (asked 0.65 to 0.70 ns from
  each macro's shortfall with ideal clocks, built 0.66 to 0.74 ns at
  global route). Its cost: the paths into the led macros and their gates'
  enables lost the lead right after the tree (``u_line_next3``'s gate
  enable missed by 2.396 ns), which the repair after the tree won back,
  and the registers' clock came about 0.25 ns later (mean 2.64 ns at the
  slow corner in sign-off), which the root gates' enables and the ports
  into them pay, because those gates stay at the root buffer. Cells: the
  ``clk`` tree has 2,596 buffers and inverters against release 1.3's 2,221
  buffers (+375, 30,800 against 27,200 um2), with the same 242 clock
  gates. Latency cycles: none. Power: see Power.
* **M2, the repair**, closed the cost array's difference stage and the
  smoothing compare, which r16b left at -0.096 and -0.089 ns, and
  the root gate enables, ports and macro inputs after the lead. The final
  layout holds 8,251 repair buffers and inverters, against 8,882 in
  release 1.3 at 10.0 ns, with the same repair settings and margins. The
  trees differ, so the two counts do not isolate a cost of the shorter
  period, but the grade took no more repair cells than release 1.3.
  Latency cycles: none.

The flow's worst setup path in the final layout is the enable of the line
buffers' root gate (``u_bist.flush`` to ``u_line_root.u_cell``, +0.069 ns),
whose clock comes 2.0 ns before the registers' (see Clock trees in the
specification). Sign-off's extraction gives it +0.107 ns. Each macro's
lead, read, inputs and gate slack, before (r16b) and after (r18), are in
the r16 record.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` (runs/r18-signoff.txt):

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  frozen       3 of 3 items passed, 240 s
   PASS  power        4 of 4 items passed, 436 s
   PASS  drc          3 of 3 items passed, 1291 s
   PASS  lvs          13 of 13 items passed, 1347 s
   PASS  mutants      2 of 2 items passed, 1404 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       4 of 4 items passed, 1170 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS clover_pva: 32 passed; not applicable: levels, record
   8 passed, 0 failed

The last line is the own checks' count: scan shift through the eight
chains, four-state reset, the memory fault sweep on the final netlist,
power ratios, IR drop, the clock report, hand-off timing and the revision
tie check. The build took 5,030 s in all. ``levels`` does not apply
because the block holds no hardened block of its own, and ``record``
writes runs/signoff.csv in a ``--record`` run instead of comparing it;
the renewed file equals the one committed from the first build.

``signoff run signoff/clover_pva.toml -j 6 --release`` on the same
build, from a checkout of 745f872, which changes no design, bench,
constraint, flow or own-check file of aaae3a0 (only documents and the
floorplan check's filler count), in about 40 minutes beside the own
checks (runs/r18-release-signoff.txt):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  frozen       3 of 3 items passed, 281 s
   PASS  power        4 of 4 items passed, 659 s
   PASS  drc          3 of 3 items passed, 1322 s
   PASS  mutants      2 of 2 items passed, 1437 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       4 of 4 items passed, 950 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS clover_pva: 33 passed; not applicable: levels


The 100 MHz drop-in check, ``make grade-100`` on the release build,
which runs ``signoff run signoff/clover_pva_100mhz.toml --only
corners,parasitics,slack,clocks,electrical,constrained,exceptions`` with
its own ``--out``, on the same layout with ``CLOVER_PVA_CLK_PERIOD =
10.0`` (runs/r18-grade100.txt):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 84 s
   PASS  clocks       16 of 16 items passed, 137 s
   PASS  constrained  19 of 19 items passed, 137 s
   figures: period_ns=10 setup_slack_ns=2.08 hold_slack_ns=0.080387 ... max_delays_ns=10
   SIGNOFF PARTIAL clover_pva_100mhz (not signed off): 7 passed; not run: ...

Every timing item of both modes at every corner passed, with the reset
and crossing bounds at 10 ns. The run leaves out the ``sdc`` check, whose
target item holds ``clk`` to design.json's 8.0 ns, and every check that
the period does not touch (signoff/clover_pva_100mhz.toml lists them).

The kit's extra DRC rules ran apart on the release GDS
(``signoff run signoff/clover_pva_drc_extra.toml --only drc -j 2``,
with its own ``--out``). It ran on the first build's GDS, which equals the
release build's to the byte (``31c1b705``): 862 rules, 0 markers, in
8,509 s beside the other runs.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8509 s
           note: density was not checked

Timing, clocks and size
-----------------------

From ``scripts/path_summary`` on the sign-off folder:

.. code-block:: text

   func setup at slow_1p08V_125C: slack +0.080 ns (clk)
       from u_line_prev0.macro.u_macro
       to   u_line_prev0.rdata[6]$_DFF_PP0_
       launch clock at 2.058 ns, data arrives at 9.910 ns (4 stages, 7.852 ns)
       capture clock at 10.445 ns
   func hold at fast_1p32V_m40C: slack +0.080 ns (clk)
       from u_vector_store.bottom_buffer[63]$_DFF_PP0_
       to   u_vector_store.pending_data[13]$_DFF_PP0_  (scan in)
   shift setup at slow_1p08V_125C: slack +1.551 ns (path delay)
       from rst_n
       to   u_vector_store.pending_data[24]$_DFF_PP0_
   utilization 53.9 %
   placed cells 35722
   clock latency 2.641 ns (slow corner)
   clock skew 0.270 ns
   clock slew 119 ps

The worst setup path is a led line buffer's read, whose 7.85 ns is the
macro's clock-to-output with the late derate (7.71 ns) and two inverters.
Sign-off's worst setup at the typical and fast corners is the input
``in_vec_valid`` into the map root's gate enable (+1.704 and +2.397 ns).

Hold by class, at the fast corner in the functional mode (shift mode's
classes are the same paths), from the endpoint lists:

=============================  =========  =========  =========
class                          r16b grt   r18 final  near (0.1 ns)
=============================  =========  =========  =========
smoothing passes               +0.078     +0.098     1
line buffer control            +0.093     +0.090     15
cost array                     +0.111     +0.100     0
ports                          +0.106     +0.139     0
SRAM address, data, enable     +0.138     +0.147     0
smoothing loop                 +0.188     +0.126     0
leaf clock-gate enable         +0.266     +0.247     0
reset bound                    +0.363     +0.444     0
root clock-gate enable         +0.889     +0.906     0
SRAM read data to capture      +1.701     +1.732     0
other units                    +0.085     +0.080     21
=============================  =========  =========  =========

Every path within 0.1 ns of failing hold is a scan shift path into a
register's scan input (``SCD``), and the block's worst, +0.080 ns in
sign-off, is one too (into ``u_vector_store.pending_data[13]``, in the row
of other units, with ``u_label_map``'s capture registers at +0.080 ns in
the flow's timing). The lead moves hold the way the specification's SRAM
clock lead expects: the macros' inputs gain (+0.147 ns at worst), and the
read data into the capture registers, which loses the lead, keeps over 1.7
ns against the fast clock-to-output. Release 1.3's hold margin was +0.076
ns.

=====================================  ==================  ==================
figure                                 r15 (1.3)           r18 (1.4)
=====================================  ==================  ==================
``clk`` period signed off              10.0 ns             8.0 ns
setup slack, slow, both modes          +1.149 ns           +0.080 ns
hold slack, fast, both modes           +0.076 ns           +0.080 ns
setup slack at 10.0 ns                 +1.149 ns           +2.08 ns
clock skew (sign-off)                  0.271 ns            0.270 ns
clock slew, typical                    119 ps              119 ps
line buffers' clock lead, slow         none designed       0.64 to 0.73 ns
views' ``clk`` arcs, slow, 204 ps      2.12 to 2.40 ns     1.78 to 2.67 ns
views' ``hclk`` arcs, slow, 219 ps     1.14 to 1.18 ns     1.04 to 1.12 ns
``clk`` minimum period, slow view      8.96 ns             7.93 ns
``clk`` port load, slow                74 fF               61 fF
clock buffers and inverters            2,221               2,596
synthesized cells                      24,936              24,881
placed cells                           35,958              35,722
registers on the scan chains           7,196               7,196
standard-cell area                     727,449 um2         727,270 um2
utilization                            53.9 %              53.9 %
spare cells                            360 (30 clusters)   360 (30 clusters)
revision tie cells from their reader   up to 127 um        up to 18.4 um
overflow at global route               8 tracks            6 tracks
static IR drop (sign-off)              0.051 %             0.066 %
=====================================  ==================  ==================

The views' arcs of both releases are read at this layout's port edges
(``scripts/insertion_delay --compare``), so release 1.3's ``clk`` arcs
differ from the 2.14 to 2.42 ns of its own record, which were read at
244 ps. At the typical corner the ``clk`` arcs are 1.125 to 1.706 ns
(release 1.3: 1.332 to 1.529) and at the fast corner 0.748 to 1.159 ns
(0.864 to 1.049). The earliest ``clk`` pin is a led line buffer's clock
pin (``u_line_prev2``) at every corner, and the latest register comes
0.27 ns later than in release 1.3 at the slow corner. The ``hclk`` tree
comes 0.06 to 0.10 ns earlier. The integration notes give the figures
that a chip balances to.

Power
-----

Sign-off's figure is the mean power of the whole ``workload`` run on the
final netlist with extracted wires, at the typical corner, with ``clk``
at 8.0 ns. The goal of 16.4 mW is met with 0.36 mW to spare. Release
1.3's figures (r15, at 10.0 ns) were taken again from its rebuilt layout
with ``signoff run --only power`` in its tree, and they equal r15's. The
middle column scales them to 125 MHz, which leakage alone does not
follow.

======================  ==========  ===============  ==========  ========
figure                  r15 (1.3)   r15 at 125 MHz   r18 (1.4)   r18 to
                        10.0 ns                      8.0 ns      scaled
======================  ==========  ===============  ==========  ========
power_mw                12.523      15.654           16.044      +2.5 %
sequential              5.247       6.559            6.527       -0.5 %
clock network           2.811       3.514            4.155       +18.2 %
combinational           2.181       2.726            2.533       -7.1 %
SRAM (estimate)         2.283       2.854            2.830       -0.8 %
internal                8.956       11.195           11.454      +2.3 %
switching               3.550       4.438            4.574       +3.1 %
leakage                 0.016       0.016            0.016
workload_ns             1,830,000                    1,470,000
workload_energy_nj      22,916                       23,585      +2.9 %
======================  ==========  ===============  ==========  ========

The grade spends 0.39 mW over release 1.3's power scaled to 125 MHz, and
all of it and more is in the clock network (+0.64 mW): the tree that
builds the SRAM lead has 375 more buffers and inverters, and the
registers' clock runs through more of them. The logic draws 7 % less
than scaled, since the repair left fewer buffers. The workload run does
the same work in 80 % of the time, so its energy rose by 2.9 %, which is
the cost of the grade for the same frames.

The own power check weights the runs as the 1080p60 frame at the signed
clock, with lines of 1,851 cycles (Power measurement in the
specification), so its frames are those that the engine serves at
125 MHz:

===========================  ============  ============  ============  ======
run, frame-weighted          r15 (1.3),    r18 (1.4),    r18, lines    limit
                             100 MHz       125 MHz       of 1,481
===========================  ============  ============  ============  ======
full load, block             16.01 mW      16.67 mW      20.53 mW
full load, standard cells    12.60 mW      13.26 mW      16.27 mW
full load, clock tree        3.44 mW       4.19 mW
full load, SRAM              3.41 mW       3.41 mW
idle, block                  1.74 mW       2.17 mW
idle, standard cells         13.16 %       15.73 %       14.17 %       16 %
idle, SRAM                   2.35 %        2.35 %                      10 %
quarter load, block          35.72 %       37.34 %       36.41 %       40 %
pass-through, cells          13.29 %       15.89 %       14.32 %       16 %
pass-through, SRAM           2.42 %        2.42 %                      10 %
===========================  ============  ============  ============  ======

The right column weights the same parts as the bench's 1,481-cycle lines
at 8.0 ns would (a 75 Hz frame), as the check did before this release.
The 60 Hz frame adds 370 rest cycles to every line, at the blanking
power, which lowers the full load more than the loads at rest, so every
ratio rises. The idle and pass-through standard-cell ratios stand 0.27
and 0.11 points under their limit of 16 %. At 125 MHz a rest cycle costs
more than at 100 MHz, because the clock tree runs 25 % more often: the
idle frame's block power rose from 1.74 to 2.17 mW, while the full load
rose only 4 %.

Static IR drop, from the IR drop check on the same activity, each part of
a run solved apart and weighted as the frame (runs/r18-release-ir.txt
holds the report's lines):

=================  ====  =========  ========  =====================
load               rail  drop (mV)  of the    worst place
                                    supply
=================  ====  =========  ========  =====================
full load          VDD   0.798      0.066 %   72 um south of
                                              u_cost_mem
full load          VSS   0.813      0.068 %   31 um south of
                                              u_cost_mem
1.25 x full load   VDD   0.997      0.083 %   the same
1.25 x full load   VSS   1.016      0.085 %   the same
=================  ====  =========  ========  =====================

The limit is 2 % at 1.25 times full load. Release 1.3 gave 0.081 % on
VSS at 1.25 times its full load. Sign-off's own static drop, on the
whole workload run, is 0.066 % (0.051 % in r15).

Checksums
---------

.. code-block:: text

   31c1b705acfaeae2f6e1011817934e89  6_final.gds
   609cb448ebe6f95f0aea9335d566af97  6_final.def
   66787a2382654e51859870ee623e2b9a  6_final.v
   dafc9c4dcc0a78e5df93848441835e5b  6_final.slow.spef
   9be5c5a2c190bf061aa231ff1ed7dab5  6_final.typ.spef
   142c494497cee02b479127eb4f21e71d  6_final.fast.spef
   9b979a70d183de3ce341998fd8b573f6  clover_pva.v (synthesized)

CI
--

CI's ``make test`` passed on a clean clone of de6c83b with ``CI=true``
and an empty home folder: 10 passed, 0 failed, in 686 s. de6c83b holds
the design, constraint, flow and script files of the release commit and
every document but this record and the README. The steps are the model
tests (6 s), the case check (11 s), the sign-off's function checks
(301 s), ``make base``, which rebuilt release 1.3's layout and in its tree
releases 1.2, 1.1 and 1.0 (318 s), the flow through the spare cells and
detailed placement with the equivalence of the synthesized netlist
(20 s), and the floorplan and revision tie checks and the early sign-off
of the placed design (28 s). An earlier CI run of 745f872, which rebuilt
only releases 1.2, 1.1 and 1.0, passed in 698 s.

What failed or went unchecked
-----------------------------

- The first clean build, from a clone of 3376fa6 brought to 6c21379 (run
  r18's first build), made the same layout (GDS ``31c1b705``) and passed
  the whole sign-off (32 checks), but its own checks passed 7 of 8: the IR
  drop check failed its agreement with the power check, 16.100 mW drawn
  against 16.669 mW (3.4 %, over its 3 %). The check solved the frame's
  merged activity record, whose power is not the weighted power of its
  parts once the 1080p60 weighting at 8.0 ns gives the blanking part 23 %.
  The check now solves each part apart and weights the drops (aaae3a0),
  and each part's solve agrees with its own power figure. The agreement
  was seen to fail once on purpose, on the first build's layout with its
  power check's figures and one part's power figure raised by 10 %: "the
  solver drew 21.300 mW at the workload.active load, the power check
  23.467 mW". The release build is the second clean build, from aaae3a0.
- ``make check-layout`` on the routed layout of the first build failed its
  planned size, because it counted the 179,010 filler cells (214,732
  cells). Commit 05b36ca, after the release commit, leaves them out, and
  the check then passed on the release build (99 of 99, with the recipe of
  ``make check-layout`` run at 745f872). This check is not among the own
  checks, and CI runs it on the placed design, which holds no fillers.
- The setup margin is 80 ps, on a led line buffer's read, and the flow's
  own timing gives the line buffers' root gate enable 69 ps. Hold is 80
  ps, on a scan shift path. Both are the block's margins against the
  locked uncertainty, which is not reduced.
- The idle and pass-through standard-cell ratios are 15.73 % and 15.89 %
  against 16 %.
- No testbench run uses lines of more than 1,481 cycles, while a 1080p60
  line at 125 MHz lasts 1,851.85 cycles, so its lines are 1,851 or 1,852
  cycles long (design review, case 67). The testbench is locked in this
  release.
- Four of 30 mutants survive over all modules (26 caught, exactly the bar)
  and three of 20 in control (17 caught), among them
  ``u_input.pixel_accept`` stuck at 1 in the packer, visible only in
  power. The held-address gate of the line buffers lies outside the
  testbench's unit-gate rules. Both wait for the next change that opens
  the locked testbench.
- The kit's datasheet gives no shortest cycle for the SRAMs, so the 8.0 ns
  cycle rests on the Liberty's read timing alone (design review, case 73).
- The power of this layout at 100 MHz was not measured. The timing at 10.0
  ns left out the ``sdc`` check, whose target item holds ``clk`` to 8.0
  ns, and every check that the period does not touch.
- Sign-off's DRC leaves out density, and the macros are black boxes in DRC
  and LVS, as in every release.
