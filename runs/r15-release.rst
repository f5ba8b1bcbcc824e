r15: release 1.3, a new layout at 23 % less power
=================================================

Run r15 is the release run of commit 6da398b. Release 1.3 takes power out
of the block by the measures of the r14 plan, as a new layout of every
layer made by the full flow from the new RTL. It is a drop-in for
release 1.2: the same pins, pin order and outline, the same function,
registers and ID, and the same clocks, corners, uncertainty and 5 %
on-chip variation derate.

The build ran from a clean checkout beside the locked limits, with an
empty build folder (a link under /var/cache) and an empty home folder,
by ``make signoff SIGNOFF_FLAGS=--record``. ``make base`` unpacked release
1.2 (commit 9a84da3) and ran its own ``make layout``, which rebuilt
release 1.1 and release 1.0 from their commits in turn. All three DEFs
equal their records to the byte: 1.2's ``9a28cf11`` (r13), 1.1's
``d2893502`` (r12) and 1.0's ``0df4a1cd`` (r11). The full flow then ran
from synthesis to GDS and the hand-off views, followed by the whole
sign-off, with the frozen check against release 1.2's layout, and the
own checks.

Sign-off's power
----------------

Sign-off's figure is the mean power of the whole ``workload`` run on the
final netlist with extracted wires, at the typical corner. The goal of
13.8 mW is met with 1.28 mW to spare.

======================  ==============  ==============  ========
figure (mW)             r13 (1.2)       r15 (1.3)       change
======================  ==============  ==============  ========
power_mw                16.231          12.523          -22.8 %
sequential              6.567           5.247           -20.1 %
clock network           2.833           2.811           -0.8 %
combinational           2.352           2.181           -7.3 %
SRAM (estimate)         4.479           2.283           -49.0 %
internal                12.165          8.956
switching               4.051           3.550
leakage                 0.016           0.016
======================  ==============  ==============  ========

The SRAM figures rest on the kit's SRAM model, which gives one energy per
access and none for a cycle without one, so they are estimates.

Power by measure
----------------

The project's own power check weights the runs as the 1080p frame
(Power measurement in the specification). ``scripts/power_breakdown``
split r13's and r15's layouts by unit and kind from those runs' activity
(the tables at the end). Each measure's saving is the change of the
units that it touches, at full load unless noted. Units that two
measures touch are named once.

=====  ==============================  ===============  =======================================
#      measure                         estimated (r14)  measured, r13 to r15
=====  ==============================  ===============  =======================================
P1     line buffer read reuse          3.0 mW           line buffer macros 4.986 to 1.639 mW
                                                        (-3.35, estimate, with P2's skipped
                                                        reads); their wrappers' flops 0.778 to
                                                        0.532 mW (-0.25). 47 % of the read
                                                        requests are served from the capture
                                                        register
P2     repeated candidates skipped     0.6 mW           lanes 1.362 to 1.140 mW (-0.22); cost
                                                        array 2.362 to 2.173 (-0.19); fetch
                                                        0.641 to 0.553 (-0.09). 21 % of the
                                                        lane-blocks are skipped
P3     counters for decided blocks     idle 0.1 mW      idle: passes 0.077 to 0.023 mW, smoother
                                                        0.098 to 0.066, clock tree 0.732 to
                                                        0.646; idle in all -0.117 mW (-6.3 %)
P4     power recovery in the layout    0.3 mW           not taken: it resized no cell and cost
                                                        1.17 ns of setup at global route
P5     smoother record window ring     0.3 mW           smoother 0.953 to 0.569 mW (-0.38)
P6     packer byte writes              0.35 mW          input stage 0.659 to 0.403 mW (-0.26);
                                                        line buffer control 0.822 to 0.457
                                                        (-0.37), whose queue entries now see
                                                        their data change once a word
=====  ==============================  ===============  =======================================

The clock tree (3.092 to 3.041 mW) and the top-level repair buffers
(1.425 to 1.336 mW) changed little. The cost memory (1.69 mW) and the
passes (1.64 mW) did not change.

The own check's frames, before and after:

===========================  ============  ============  ===========
run, frame-weighted          r13 (1.2)     r15 (1.3)     limit
===========================  ============  ============  ===========
full load, block             21.38 mW      16.01 mW
full load, standard cells    14.49 mW      12.60 mW
full load, SRAM              6.89 mW       3.41 mW
idle, block                  1.86 mW       1.74 mW
idle, standard cells         12.25 %       13.16 %       16 %
idle, SRAM                   1.17 %        2.35 %        10 %
quarter load, block          32.86 %       35.72 %       40 %
pass-through, cells          12.37 %       13.29 %       16 %
pass-through, SRAM           1.20 %        2.42 %        10 %
===========================  ============  ============  ===========

Idle power fell by 6 %, but the ratios rose, because they are taken to a
full load that fell by 25 %. The quarter-load ratio rose most, since
most of the saving lies in the decided blocks' work, of which the
quarter run does a quarter.

Timing, clocks and size
-----------------------

From scripts/path_summary on the sign-off folder:

.. code-block:: text

   func setup at slow_1p08V_125C: slack +1.149 ns (clk)
       from u_vector_store.map_phase[0]$_DFF_PP0_
       to   u_map_root.u_cell
   func hold at fast_1p32V_m40C: slack +0.076 ns (clk)
       from u_line_next0.expect_ready$_DFF_PP0_
       to   u_linebuf.g_address[7].address[9]$_DFF_PP0_  (scan in)
   shift setup at slow_1p08V_125C: slack +2.365 ns (path delay)
       from rst_n
       to   u_vector_store.close_due[0]$_DFF_PP0_
   utilization 53.9 %
   placed cells 35958
   clock skew 0.271 ns

=====================================  ==================  ==================
figure                                 r13 (1.2)           r15 (1.3)
=====================================  ==================  ==================
setup slack, slow, both modes          +0.879 ns           +1.149 ns
hold slack, fast, both modes           +0.105 ns           +0.076 ns
clock skew (sign-off)                  0.281 ns            0.271 ns
clock slew, typical                    116 ps              119 ps
views' ``clk`` arcs, slow, 244 ps edge 1.99 to 2.35 ns     2.14 to 2.42 ns
views' ``hclk`` arcs, slow, 210 ps     0.98 to 1.11 ns     1.14 to 1.18 ns
``clk`` port load, slow                65 fF               74 fF
synthesized cells                      24,154              24,936
placed cells                           34,883              35,958
registers on the scan chains           7,078               7,196
cell area                              704,880 um2         727,449 um2
utilization                            53.5 %              53.9 %
spare cells                            348 (29 clusters)   360 (30 clusters)
static IR drop (sign-off)              0.060 %             0.051 %
IR drop at 1.25 x (own check)          0.096 %             0.081 %
=====================================  ==================  ==================

The clock report of the own checks gives register skews of 0.286 ns at
the slow corner and 0.195 ns at the fast one, with ``hclk`` at 0.044 and
0.047 ns. The integration notes give the views' arcs at every corner. The
release 1.2 ``hclk`` arcs are those that its notes give at a 214 ps edge.

Checksums
---------

.. code-block:: text

   758a003bedd9ae20ac3bc9afcb982d3b  6_final.gds
   fe52ca5fbaa1fc9984c1514e64af4a44  6_final.def
   f7af14549791cb71c35091b45f48df51  6_final.v
   64620fe11f3e69dca3823693359efbbc  6_final.slow.spef
   823d69236c3e8dedc5c206bd5e1f7bda  6_final.typ.spef
   91795f0bd6a3caecb8396fc2006cfab4  6_final.fast.spef
   707579cb4a9b15bf0e96bac21e20c5ff  clover_pva.v (synthesized)

A build of the same commit in the working folder, started earlier, gave
the same GDS and DEF to the byte.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on the clean checkout of
6da398b (the lines are in runs/r15-signoff.txt; the whole build took
5,098 s while other runs shared the machine):

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  frozen       3 of 3 items passed, 295 s
   PASS  power        4 of 4 items passed, 636 s
   PASS  gatesim      24 of 24 items passed, 641 s
   PASS  lvs          13 of 13 items passed, 1298 s
   PASS  drc          3 of 3 items passed, 1464 s
   PASS  mutants      2 of 2 items passed, 1578 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 1134 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS clover_pva: 32 passed; not applicable: levels, record
   8 passed, 0 failed

The last line is the own checks' count: scan shift through the eight
chains, four-state reset, the memory fault sweep on the final netlist,
power ratios, IR drop, the clock report, hand-off timing and the revision
tie check.

``signoff run signoff/clover_pva.toml -j 6 --release`` on the same build,
from a checkout of a2d918a, which adds the renewed runs/signoff.csv and
changes no design, bench, constraint or flow file, in 2,573 s (the lines
are in runs/r15-release-signoff.txt):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  frozen       3 of 3 items passed, 292 s
   PASS  power        4 of 4 items passed, 412 s
   PASS  drc          3 of 3 items passed, 1450 s
   PASS  mutants      2 of 2 items passed, 1519 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 1048 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS clover_pva: 33 passed; not applicable: levels

CI's ``make test`` passed on a clean clone with ``CI=true`` and an empty
home folder: 10 passed, 0 failed, in 891 s on e0da1db and in 700 s on
0164de1, both with the design, bench, constraint and flow files of
6da398b. The steps are the model tests, the case check, the sign-off's
function checks, the rebuild of release 1.2 (with 1.1 and 1.0), the
flow through the spare cells and detailed placement, the equivalence of
the synthesized netlist, the floorplan and revision tie checks and the
early sign-off of the placed design.

The kit's extra DRC rules ran apart on the working folder's GDS, equal to
r15's (``758a003b``): 862 rules, 0 markers, in 8,037 s
(``signoff run signoff/clover_pva_drc_extra.toml --only drc -j 2``).

What failed or went unchecked
-----------------------------

- A first ``make signoff`` in the working folder, before the hand-off
  views and runs/signoff.csv were renewed, failed ``rebuilt`` and
  ``record`` as it should, and passed the other 31 checks.
- The hold margin fell from 105 ps to 76 ps. The worst hold path is a
  scan shift path into a line buffer address register at the fast
  corner.
- The views' ``clk`` arcs are 0.15 ns later at their earliest pin and
  0.06 ns later at their latest, and the ``clk`` port loads the chip's
  tree with 74 fF in place of 65 fF. A chip balanced to release 1.2 must
  be balanced again (see the integration notes).
- The revision tie cells stand up to 127 um from their read registers,
  against 53 um in releases 1.1 and 1.2, although the flow starts each
  beside its register. Why detailed placement moved four of them that
  far was not found.
- The mutant check leaves seven survivors, 26 of 30 over all modules
  (exactly the bar) and 17 of 20 in control logic. One is new: the
  packer's ``pixel_accept`` stuck at 1 shows only in power. The
  testbench is locked, so its better test follows after this release
  (tb/README.rst).
- The held-address gate of P1 is a kind of unit gate that the locked
  testbench's rules do not know, so only its clock check covers it.
- The measured savings of P1 and P2 that lie in the SRAMs are estimates,
  for the reason given above. P1 serves 47 % of the read requests, below
  the 58 to 62 % of the estimate, which left the extra lines' order and
  the writes out.
- The sign-off's bench runs took 53 s against its advice of 40 s.

The breakdown
-------------

The tables below are the output of ``scripts/power_breakdown`` on r15's
layout with ``--before`` pointing at its breakdown of r13 (run r14).

Run workload
~~~~~~~~~~~~

================================ ======= ======= ======= ======= =======
unit                               flops   clock   logic    SRAM   total
================================ ======= ======= ======= ======= =======
(clock tree)                       0.000   3.041   0.000   0.000   3.041
u_cost_array                       1.225   0.014   0.934   0.000   2.173
u_cost_mem                         0.082   0.011   0.008   1.596   1.696
u_smoother.passes[]                1.345   0.120   0.177   0.000   1.642
(top level)                        0.004   0.000   1.332   0.000   1.336
u_cost_array.g_lane[]              1.103   0.028   0.009   0.000   1.140
u_smoother                         0.453   0.036   0.080   0.000   0.569
u_fetch                            0.469   0.025   0.059   0.000   0.553
u_linebuf                          0.365   0.028   0.063   0.000   0.457
u_input                            0.364   0.029   0.010   0.000   0.403
u_line_prev2                       0.077   0.008   0.003   0.220   0.308
u_line_prev3                       0.070   0.008   0.005   0.223   0.306
u_line_prev1                       0.071   0.008   0.001   0.218   0.299
u_line_prev0                       0.066   0.008   0.003   0.219   0.295
u_line_next3                       0.067   0.008   0.004   0.190   0.268
u_line_next2                       0.062   0.008   0.002   0.189   0.261
u_line_next0                       0.059   0.008   0.002   0.191   0.260
u_line_next1                       0.060   0.008   0.002   0.189   0.258
u_ahb_regs                         0.162   0.002   0.005   0.000   0.169
u_sequencer                        0.104   0.002   0.007   0.000   0.112
u_label_map                        0.025   0.003   0.007   0.064   0.099
u_vector_store                     0.084   0.003   0.005   0.000   0.092
u_smoother.u_output                0.054   0.003   0.000   0.000   0.057
u_selector                         0.042   0.002   0.011   0.000   0.055
u_cand_mem                         0.005   0.002   0.001   0.009   0.015
u_line_root                        0.000   0.005   0.004   0.000   0.009
u_bist_start_sync                  0.009   0.000   0.000   0.000   0.009
u_reset_sync                       0.009   0.000   0.000   0.000   0.009
u_window_root                      0.000   0.006   0.000   0.000   0.006
u_row_root                         0.000   0.005   0.000   0.000   0.005
u_smoothing_root                   0.000   0.004   0.000   0.000   0.004
u_map_root                         0.000   0.003   0.001   0.000   0.004
u_load_root                        0.000   0.002   0.001   0.000   0.003
u_bist                             0.001   0.002   0.000   0.000   0.003
u_fabric_root                      0.000   0.001   0.000   0.000   0.001
================================ ======= ======= ======= ======= =======
total                              6.436   3.440   2.734   3.308  15.918
================================ ======= ======= ======= ======= =======

Run quarter
~~~~~~~~~~~

================================ ======= ======= ======= ======= =======
unit                               flops   clock   logic    SRAM   total
================================ ======= ======= ======= ======= =======
(clock tree)                       0.000   1.472   0.000   0.000   1.472
(top level)                        0.004   0.000   0.757   0.000   0.761
u_cost_array                       0.284   0.004   0.191   0.000   0.479
u_input                            0.364   0.029   0.010   0.000   0.403
u_smoother.passes[]                0.322   0.035   0.042   0.000   0.399
u_linebuf                          0.226   0.011   0.023   0.000   0.261
u_cost_array.g_lane[]              0.237   0.007   0.002   0.000   0.246
u_smoother                         0.148   0.014   0.031   0.000   0.194
u_ahb_regs                         0.162   0.002   0.005   0.000   0.168
u_cost_mem                         0.018   0.005   0.002   0.107   0.132
u_fetch                            0.101   0.006   0.012   0.000   0.120
u_sequencer                        0.102   0.002   0.007   0.000   0.110
u_label_map                        0.025   0.003   0.007   0.064   0.099
u_vector_store                     0.083   0.003   0.005   0.000   0.090
u_line_prev2                       0.015   0.003   0.001   0.066   0.085
u_line_prev3                       0.013   0.003   0.002   0.064   0.082
u_line_prev1                       0.013   0.003   0.000   0.064   0.081
u_line_prev0                       0.012   0.003   0.001   0.063   0.079
u_line_next3                       0.012   0.003   0.001   0.062   0.078
u_line_next1                       0.011   0.003   0.000   0.062   0.077
u_line_next0                       0.011   0.003   0.000   0.062   0.077
u_line_next2                       0.011   0.003   0.000   0.062   0.076
u_selector                         0.041   0.002   0.010   0.000   0.054
u_smoother.u_output                0.025   0.002   0.001   0.000   0.027
u_cand_mem                         0.004   0.002   0.001   0.008   0.014
u_reset_sync                       0.009   0.000   0.000   0.000   0.009
u_bist_start_sync                  0.009   0.000   0.000   0.000   0.009
u_line_root                        0.000   0.004   0.003   0.000   0.007
u_row_root                         0.000   0.005   0.000   0.000   0.005
u_map_root                         0.000   0.003   0.001   0.000   0.004
u_smoothing_root                   0.000   0.004   0.000   0.000   0.004
u_load_root                        0.000   0.002   0.001   0.000   0.003
u_window_root                      0.000   0.003   0.000   0.000   0.003
u_bist                             0.000   0.002   0.000   0.000   0.002
u_fabric_root                      0.000   0.001   0.000   0.000   0.001
================================ ======= ======= ======= ======= =======
total                              2.263   1.646   1.115   0.686   5.710
================================ ======= ======= ======= ======= =======

Run idle
~~~~~~~~

================================ ======= ======= ======= ======= =======
unit                               flops   clock   logic    SRAM   total
================================ ======= ======= ======= ======= =======
(clock tree)                       0.000   0.646   0.000   0.000   0.646
(top level)                        0.004   0.000   0.249   0.000   0.254
u_ahb_regs                         0.162   0.002   0.005   0.000   0.168
u_input                            0.128   0.020   0.003   0.000   0.151
u_sequencer                        0.100   0.002   0.007   0.000   0.109
u_label_map                        0.024   0.003   0.007   0.064   0.099
u_vector_store                     0.081   0.003   0.004   0.000   0.088
u_smoother                         0.045   0.003   0.017   0.000   0.066
u_selector                         0.039   0.002   0.009   0.000   0.050
u_smoother.passes[]                0.017   0.004   0.002   0.000   0.023
u_smoother.u_output                0.017   0.002   0.001   0.000   0.019
u_cand_mem                         0.003   0.002   0.001   0.007   0.013
u_reset_sync                       0.009   0.000   0.000   0.000   0.009
u_bist_start_sync                  0.009   0.000   0.000   0.000   0.009
u_row_root                         0.000   0.005   0.000   0.000   0.005
u_map_root                         0.000   0.003   0.001   0.000   0.004
u_load_root                        0.000   0.002   0.001   0.000   0.003
u_linebuf                          0.003   0.000   0.000   0.000   0.003
u_line_root                        0.000   0.002   0.000   0.000   0.002
u_bist                             0.000   0.002   0.000   0.000   0.002
u_window_root                      0.000   0.002   0.000   0.000   0.002
u_smoothing_root                   0.000   0.002   0.000   0.000   0.002
u_cost_array                       0.001   0.000   0.001   0.000   0.001
u_fetch                            0.000   0.000   0.000   0.000   0.001
u_line_next1                       0.000   0.000   0.000   0.001   0.001
u_line_next0                       0.000   0.000   0.000   0.001   0.001
u_line_prev0                       0.000   0.000   0.000   0.001   0.001
u_line_prev3                       0.000   0.000   0.000   0.001   0.001
u_line_prev2                       0.000   0.000   0.000   0.001   0.001
u_line_next3                       0.000   0.000   0.000   0.001   0.001
u_line_prev1                       0.000   0.000   0.000   0.001   0.001
u_line_next2                       0.000   0.000   0.000   0.001   0.001
u_fabric_root                      0.000   0.001   0.000   0.000   0.001
u_cost_array.g_lane[]              0.001   0.000   0.000   0.000   0.001
u_cost_mem                         0.000   0.000   0.000   0.000   0.000
================================ ======= ======= ======= ======= =======
total                              0.644   0.705   0.308   0.078   1.736
================================ ======= ======= ======= ======= =======

Run pass_through
~~~~~~~~~~~~~~~~

================================ ======= ======= ======= ======= =======
unit                               flops   clock   logic    SRAM   total
================================ ======= ======= ======= ======= =======
(clock tree)                       0.000   0.646   0.000   0.000   0.646
(top level)                        0.004   0.000   0.252   0.000   0.257
u_ahb_regs                         0.162   0.002   0.005   0.000   0.168
u_input                            0.128   0.020   0.003   0.000   0.151
u_sequencer                        0.104   0.002   0.007   0.000   0.113
u_label_map                        0.025   0.003   0.007   0.066   0.101
u_vector_store                     0.082   0.003   0.004   0.000   0.090
u_smoother                         0.046   0.003   0.018   0.000   0.067
u_selector                         0.041   0.002   0.010   0.000   0.054
u_smoother.passes[]                0.019   0.004   0.002   0.000   0.025
u_smoother.u_output                0.017   0.002   0.001   0.000   0.019
u_cand_mem                         0.004   0.002   0.001   0.008   0.014
u_reset_sync                       0.009   0.000   0.000   0.000   0.009
u_bist_start_sync                  0.009   0.000   0.000   0.000   0.009
u_row_root                         0.000   0.005   0.000   0.000   0.005
u_map_root                         0.000   0.003   0.001   0.000   0.004
u_load_root                        0.000   0.002   0.001   0.000   0.003
u_linebuf                          0.003   0.000   0.000   0.000   0.003
u_line_root                        0.000   0.002   0.000   0.000   0.002
u_bist                             0.000   0.002   0.000   0.000   0.002
u_window_root                      0.000   0.002   0.000   0.000   0.002
u_smoothing_root                   0.000   0.002   0.000   0.000   0.002
u_cost_array                       0.001   0.000   0.001   0.000   0.001
u_fetch                            0.000   0.000   0.001   0.000   0.001
u_line_next1                       0.000   0.000   0.000   0.001   0.001
u_line_next0                       0.000   0.000   0.000   0.001   0.001
u_line_prev0                       0.000   0.000   0.000   0.001   0.001
u_line_prev3                       0.000   0.000   0.000   0.001   0.001
u_line_prev2                       0.000   0.000   0.000   0.001   0.001
u_line_next3                       0.000   0.000   0.000   0.001   0.001
u_line_prev1                       0.000   0.000   0.000   0.001   0.001
u_line_next2                       0.000   0.000   0.000   0.001   0.001
u_fabric_root                      0.000   0.001   0.000   0.000   0.001
u_cost_array.g_lane[]              0.001   0.000   0.000   0.000   0.001
u_cost_mem                         0.000   0.000   0.000   0.000   0.000
================================ ======= ======= ======= ======= =======
total                              0.655   0.705   0.314   0.080   1.755
================================ ======= ======= ======= ======= =======

Register groups of the largest units, workload run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================================================ ====== =========
register group                                                flops        mW
============================================================ ====== =========
u_smoother.passes[].file.u_file.rows[].record_value[]          1472     0.291
u_smoother.passes[].u_pass.total_differ[]                        64     0.182
u_smoother.passes[].u_pass.total_same[]                          64     0.180
u_smoother.passes[].u_pass.neighbour_relative[]                  56     0.139
u_smoother.passes[].u_pass.source_record[]                       46     0.118
u_smoother.passes[].u_pass.neighbour_mismatches[]                24     0.077
u_smoother.passes[].u_pass.count[]                               12     0.050
u_smoother.passes[].u_pass.choice_label[]                        16     0.041
u_cost_array.skew0[]                                             72     0.256
u_cost_array.difference[]                                        90     0.213
u_cost_array.compare_cost[]                                      48     0.183
u_cost_array.skew1[]                                             48     0.178
u_cost_array.line_sums[]                                         80     0.166
u_cost_array.skew2[]                                             24     0.087
u_cost_array.narrowed[]                                          23     0.061
u_cost_array.lower[]                                              6     0.016
u_cost_array.g_lane[].u_lane.row[]                              384     0.391
u_cost_array.g_lane[].u_lane.pair[]                             352     0.363
u_cost_array.g_lane[].u_lane.latest[]                           320     0.271
u_cost_array.g_lane[].u_lane.remaining[]                         12     0.053
u_cost_array.g_lane[].u_lane.row_flush                            4     0.009
u_cost_array.g_lane[].u_lane.flush_pending                        4     0.009
u_cost_array.g_lane[].u_lane.cost_valid                           4     0.007
u_fetch.g_delay[].prev[]                                         39     0.072
u_fetch.g_delay[].next[]                                         39     0.070
u_fetch.b_prev[]                                                 27     0.045
u_fetch.b_next[]                                                 27     0.045
u_fetch.g_delay[].tag[]                                          18     0.036
u_fetch.planned[]                                                 7     0.032
u_fetch.a_next_line[]                                            12     0.024
u_fetch.slot_cycle[]                                              6     0.022
u_smoother.window_entries[].value[]                             184     0.085
u_smoother.compare_diff[]                                        68     0.066
u_smoother.fetched[]                                             23     0.058
u_smoother.even_record[]                                         23     0.035
u_smoother.pair_low[]                                            23     0.033
u_smoother.pair_high[]                                           23     0.032
u_smoother.phase[]                                                6     0.023
u_smoother.read_count[]                                           6     0.022
u_linebuf.g_address[].address[]                                  80     0.130
u_linebuf.g_entry[].prev[]                                      128     0.068
u_linebuf.g_entry[].next[]                                      128     0.068
u_linebuf.request[]                                               8     0.037
u_linebuf.lb_write[]                                              8     0.027
u_linebuf.waiting[]                                               2     0.007
u_linebuf.write_active                                            1     0.004
u_linebuf.g_entry[].address[]                                    20     0.004
============================================================ ====== =========

Before and after, run workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================ ========= ========= =========
unit                                   r13       now    change
================================ ========= ========= =========
(clock tree)                         3.092     3.041    -0.051
u_cost_array                         2.362     2.173    -0.189
u_cost_mem                           1.694     1.696    +0.001
u_smoother.passes[]                  1.634     1.642    +0.008
(top level)                          1.425     1.336    -0.088
u_cost_array.g_lane[]                1.362     1.140    -0.222
u_smoother                           0.953     0.569    -0.384
u_linebuf                            0.822     0.457    -0.365
u_line_prev2                         0.755     0.308    -0.447
u_line_prev3                         0.750     0.306    -0.444
u_line_prev1                         0.743     0.299    -0.444
u_line_prev0                         0.732     0.295    -0.436
u_line_next3                         0.725     0.268    -0.456
u_line_next2                         0.723     0.261    -0.462
u_line_next1                         0.716     0.258    -0.457
u_line_next0                         0.714     0.260    -0.454
u_input                              0.659     0.403    -0.256
u_fetch                              0.641     0.553    -0.088
u_ahb_regs                           0.163     0.169    +0.006
u_sequencer                          0.113     0.112    -0.000
u_label_map                          0.101     0.099    -0.002
u_vector_store                       0.091     0.092    +0.001
u_smoother.u_output                  0.057     0.057    -0.000
u_selector                           0.055     0.055    +0.000
u_cand_mem                           0.017     0.015    -0.001
u_line_root                          0.012     0.009    -0.002
u_reset_sync                         0.009     0.009    -0.000
u_bist_start_sync                    0.009     0.009    -0.000
u_window_root                        0.005     0.006    +0.001
================================ ========= ========= =========
total                               21.156    15.918    -5.237
================================ ========= ========= =========

- flops: 8.081 mW before, 6.436 mW now (-1.645)
- clock: 3.462 mW before, 3.440 mW now (-0.022)
- logic: 2.957 mW before, 2.734 mW now (-0.223)
- sram: 6.656 mW before, 3.308 mW now (-3.347)

Before and after, run idle
~~~~~~~~~~~~~~~~~~~~~~~~~~

================================ ========= ========= =========
unit                                   r13       now    change
================================ ========= ========= =========
(clock tree)                         0.732     0.646    -0.086
(top level)                          0.209     0.254    +0.045
u_ahb_regs                           0.163     0.168    +0.006
u_input                              0.144     0.151    +0.007
u_sequencer                          0.109     0.109    -0.000
u_label_map                          0.100     0.099    -0.002
u_smoother                           0.098     0.066    -0.032
u_vector_store                       0.087     0.088    +0.001
u_smoother.passes[]                  0.077     0.023    -0.053
u_selector                           0.050     0.050    +0.000
u_smoother.u_output                  0.019     0.019    +0.000
u_cand_mem                           0.014     0.013    -0.001
u_bist_start_sync                    0.009     0.009    +0.000
u_reset_sync                         0.009     0.009    +0.000
u_linebuf                            0.005     0.003    -0.002
================================ ========= ========= =========
total                                1.853     1.736    -0.117
================================ ========= ========= =========

- flops: 0.728 mW before, 0.644 mW now (-0.084)
- clock: 0.780 mW before, 0.705 mW now (-0.074)
- logic: 0.267 mW before, 0.308 mW now (+0.041)
- sram: 0.078 mW before, 0.078 mW now (+0.000)
