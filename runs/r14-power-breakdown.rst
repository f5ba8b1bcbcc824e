r14: where release 1.2's power goes, and the plan to take 15 % out
==================================================================

Run r14 reads release 1.2's power before any change. It takes the layout
of run r13 (``11_final`` of commit 9a84da3, with its typical-corner
extraction) and the activity of r13's own power check: the ``workload``,
``quarter``, ``idle`` and ``pass_through`` runs on the final netlist,
weighted as the 1080p frame (Power measurement in the specification).
``scripts/power_breakdown`` computes every instance's power from them and
sums it by unit and by kind. The tables below are its output for r13.

Kinds: *flops* are the scan flops; *clock* is the clock network, that is
the tree's buffers and inverters and the clock gates; *logic* is every
other standard cell (logic, the repair and hold buffers, which sit at the
top level, and ties); *SRAM* is the macros. The sum of the instances
(21.16 mW at full load) is 1 % below the power check's figure (21.38 mW),
which adds the group totals of the power report.

Sign-off's own figure is that of the whole workload run: 16.23 mW
(``power_mw``), made of 6.57 mW flops, 2.83 mW clock network, 2.35 mW
logic and 4.48 mW SRAM (sign-off's power/instances.tsv of r13). The target
of release 1.3 is at most 13.8 mW there, 2.43 mW less.

What the breakdown shows
------------------------

* The line buffers are the largest single item: 4.99 mW of the full load
  (23 %), 3.34 mW of sign-off's figure, nearly all of it reads. A decided
  block reads, for each lane and each frame, ten window lines of two or
  three words. The four candidates of a block come from one 3x3
  neighbourhood of block vectors and are close to each other (in the
  workload frames 24 % of the lanes carry a repeated candidate, and most
  others differ by one or two pixels), so the lanes read the same words
  again and again. A model of the fetch's read order on the workload
  frames (``scripts/read_reuse_estimate``: the case generator's frames,
  candidates from the reference model, window lines in pixel-row order
  and lanes in turn) finds 58 % of the previous frame's reads and 62 % of
  the next frame's at the address that the same bank read last. The
  fetch's real order puts the two extra lines of each lane in odd cycles,
  so the figure is an estimate. The wrapper's
  capture register still holds that word.
* The flops draw 8.08 mW at full load. Most registers already load only
  when they take new data (every group with a unit gate, 216 gates), so
  the clock-pin share is work that is done. Two shares are not: the four
  cost lanes (1.36 mW) also work for repeated candidates, whose cost is
  that of the earlier copy, and the gated lane registers' data inputs,
  driven by the shared window bus, toggle while the registers hold.
* The clock network draws 3.46 mW at full load and 0.78 mW of the 1.85 mW
  idle power. In idle, the trunk above the root gates (0.29 mW) and the
  tree of the row root (0.16 mW), which stays open for every row while the
  block vectors stream out, are most of it.
* The logic draws 2.96 mW, 1.42 mW of it in the top-level repair and hold
  buffers (5,741 rebuffers and 1,862 hold cells), with +0.88 ns of setup
  slack left at sign-off.
* In idle the row root's registers that count pixels for the passes and
  the smoother (passes' ``count``, smoother ``record_count`` and
  ``compare_count``: 0.10 mW with their share of the tree) run in every
  row, although no pass reads an undecided block.

Plan
----

Savings are estimated on the power check's full load (own) and on
sign-off's workload figure (sign-off, about 0.76 of own). SRAM savings
rest on the kit's SRAM model, which gives one energy per access and none
for a cycle without one, and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 5 31 16 24 24

   * - #
     - measure (line of the breakdown)
     - estimated saving
     - cost in cells and slack
     - effect on the ratios
   * - P1
     - Read reuse in the line buffer wrappers: a read at the address that
       the wrapper read last, with no write or memory test between, is not
       made; the capture register keeps the word and is not clocked
       (line buffers, 4.99 mW; their capture registers, 0.76 mW)
     - own 3.0 mW (SRAM 2.6, estimate; capture registers and their
       leaves 0.5; the comparators cost 0.1); sign-off 2.0 mW
     - 8 x (10-bit address register, valid flag, comparator, clock gate):
       about 250 cells, 88 scan flops. The compare lies between the
       fetch's request registers and the macro enable; its slack is read
       at placement
     - idle and pass-through: none (no reads). Quarter: falls with the
       full load, ratio about unchanged. SRAM ratios rise from 1.2 % to
       about 2 %, still far below 10 %
   * - P2
     - Repeated candidates: a lane whose candidate repeats an earlier
       lane's gets no window lines and does not run; the cost array takes
       the earlier lane's cost in its place (cost lanes, 1.36 mW; their
       reads)
     - own 0.6 mW (lanes 0.3, fetch reads of repeated lanes that P1
       misses 0.3, estimate); sign-off 0.45 mW
     - three candidate compares and a cost select, about 150 cells; the
       select sits before the argmin, whose slack is read at placement
     - idle: none. Quarter: falls with the full load
   * - P3
     - Pixel counters of the passes and the smoother only for decided
       blocks, out of the row root's always-open group (idle row root
       share, 0.10 mW)
     - idle 0.1 mW (6 % of idle); full load about 0
     - none in cells; the counters' enables gain one term
     - idle and pass-through fall by about 6 % of their power
   * - P4
     - Power recovery in the layout: downsize cells on paths with setup
       slack after the clock tree (top-level repair buffers and logic,
       2.96 mW)
     - own 0.3 mW, sign-off 0.2 mW, idle 0.03 mW
     - no cells added; setup slack falls toward the repair margin
     - all three ratios change little
   * - P5
     - In reserve: the smoother's nine-record window as a written-once
       buffer read by pointer instead of a shift register (smoother
       ``window``, 0.47 mW)
     - own 0.3 mW, sign-off 0.2 mW
     - 184 flops stay, 8:1 selects added (about 200 cells)
     - none

Together P1 to P4 are estimated at 2.65 mW of sign-off's figure, which
would bring it to about 13.6 mW against the target of 13.8 mW. P5 is kept
in reserve for a shortfall. Measures looked at and left out: gating the
cost pipeline's upper bits by narrow values (its registers already change
little, so there is under 0.1 mW to take); removing pipeline stages
(D_COST and D_OUT are fixed by the specification and the latency bound,
and the stages carry the smoothing loop's one-cycle path); a coarser clock
tree (the cells' fanout limit of 8 fixes the leaf clusters, and the
saving could not be estimated from the breakdown).

After the review
----------------

The review of the plan (Design review, cases 56 to 63) changed it before
the RTL landed:

* P1 keeps the held address behind a gate of its own, loads it at the
  read's edge and clears the flag only at a write to the held address.
  In the workload run the RTL serves 47 % of the line buffers' read
  requests from the capture register, against 58 to 62 % in the
  estimate, which leaves the odd-cycle extra lines and the writes out.
* P2 withholds the repeated lanes' window lines in the fetch alone, and
  the cost array takes lane 0's cost after the skew registers. In the
  workload run 1,240 of 5,836 lane-blocks of decided blocks (21 %) are
  skipped.
* P3 keeps the row root's counters for undecided blocks, which need them
  to time the stages and the output, and times the stages from one phase
  counter. Only the passes' pixel counter moves under the smoothing root.
* P4 was tried in the layout and taken out: after the setup repair it
  resized no cell, and it cost setup slack at global route.
* P5 was taken to widen the margin, and P6 was added: the input stage's
  packer writes each pixel into its byte instead of shifting the word
  (``u_input`` pack registers, 0.46 mW at full load).
* The quarter-load ratio rises, because most of the saving lies in the
  decided blocks' work, of which the quarter run does a quarter. The
  review put it at about 36 %.

Release 1.3's record (run r15) gives each measure's measured saving.

The breakdown
-------------


Written by scripts/power_breakdown from 11_final.def, 11_final.typ.spef and the power check's weighted activity of each run (1080p frame weighting, typical corner). Figures in mW; SRAM figures are estimates, since the kit's SRAM model gives one energy per access.

Run workload
^^^^^^^^^^^^

================================ ======= ======= ======= ======= =======
unit                               flops   clock   logic    SRAM   total
================================ ======= ======= ======= ======= =======
(clock tree)                       0.000   3.092   0.000   0.000   3.092
u_cost_array                       1.319   0.013   1.030   0.000   2.362
u_cost_mem                         0.084   0.010   0.004   1.596   1.694
u_smoother.passes[]                1.346   0.115   0.173   0.000   1.634
(top level)                        0.009   0.000   1.415   0.000   1.425
u_cost_array.g_lane[]              1.320   0.031   0.012   0.000   1.362
u_smoother                         0.844   0.021   0.089   0.000   0.953
u_linebuf                          0.690   0.032   0.100   0.000   0.822
u_line_prev2                       0.110   0.009   0.003   0.634   0.755
u_line_prev3                       0.108   0.009   0.002   0.632   0.750
u_line_prev1                       0.103   0.009   0.001   0.630   0.743
u_line_prev0                       0.090   0.009   0.005   0.627   0.732
u_line_next3                       0.093   0.009   0.004   0.618   0.725
u_line_next2                       0.097   0.008   0.002   0.615   0.723
u_line_next1                       0.091   0.008   0.001   0.615   0.716
u_line_next0                       0.086   0.009   0.004   0.615   0.714
u_input                            0.642   0.014   0.003   0.000   0.659
u_fetch                            0.553   0.024   0.064   0.000   0.641
u_ahb_regs                         0.158   0.002   0.003   0.000   0.163
u_sequencer                        0.104   0.002   0.007   0.000   0.113
u_label_map                        0.024   0.004   0.009   0.064   0.101
u_vector_store                     0.082   0.003   0.006   0.000   0.091
u_smoother.u_output                0.054   0.003   0.000   0.000   0.057
u_selector                         0.044   0.002   0.008   0.000   0.055
u_cand_mem                         0.006   0.002   0.000   0.009   0.017
u_line_root                        0.000   0.003   0.008   0.000   0.012
u_reset_sync                       0.009   0.000   0.000   0.000   0.009
u_bist_start_sync                  0.009   0.000   0.000   0.000   0.009
u_window_root                      0.000   0.005   0.000   0.000   0.005
u_bist                             0.003   0.002   0.000   0.000   0.005
u_smoothing_root                   0.000   0.005   0.000   0.000   0.005
u_row_root                         0.000   0.004   0.000   0.000   0.004
u_map_root                         0.000   0.003   0.001   0.000   0.004
u_load_root                        0.000   0.002   0.001   0.000   0.003
u_fabric_root                      0.000   0.001   0.000   0.000   0.001
================================ ======= ======= ======= ======= =======
total                              8.081   3.462   2.957   6.656  21.156
================================ ======= ======= ======= ======= =======

Run quarter
^^^^^^^^^^^

================================ ======= ======= ======= ======= =======
unit                               flops   clock   logic    SRAM   total
================================ ======= ======= ======= ======= =======
(clock tree)                       0.000   1.594   0.000   0.000   1.594
(top level)                        0.009   0.000   0.803   0.000   0.812
u_input                            0.642   0.014   0.003   0.000   0.659
u_linebuf                          0.515   0.012   0.033   0.000   0.561
u_cost_array                       0.309   0.004   0.217   0.000   0.530
u_smoother.passes[]                0.360   0.033   0.044   0.000   0.437
u_smoother                         0.268   0.010   0.039   0.000   0.316
u_cost_array.g_lane[]              0.294   0.008   0.003   0.000   0.305
u_ahb_regs                         0.158   0.002   0.003   0.000   0.163
u_fetch                            0.126   0.006   0.013   0.000   0.145
u_cost_mem                         0.019   0.005   0.001   0.107   0.132
u_line_prev2                       0.023   0.003   0.001   0.094   0.120
u_line_prev1                       0.021   0.003   0.000   0.093   0.118
u_line_next0                       0.018   0.003   0.001   0.094   0.117
u_line_prev3                       0.021   0.003   0.000   0.092   0.116
u_line_prev0                       0.018   0.003   0.001   0.091   0.114
u_line_next1                       0.018   0.003   0.000   0.090   0.111
u_line_next3                       0.018   0.003   0.001   0.089   0.111
u_sequencer                        0.102   0.002   0.007   0.000   0.111
u_line_next2                       0.018   0.003   0.000   0.085   0.106
u_label_map                        0.024   0.004   0.009   0.064   0.101
u_vector_store                     0.081   0.003   0.005   0.000   0.089
u_selector                         0.044   0.002   0.008   0.000   0.054
u_smoother.u_output                0.025   0.002   0.000   0.000   0.027
u_cand_mem                         0.005   0.002   0.000   0.008   0.015
u_reset_sync                       0.009   0.000   0.000   0.000   0.009
u_bist_start_sync                  0.009   0.000   0.000   0.000   0.009
u_line_root                        0.000   0.003   0.004   0.000   0.007
u_row_root                         0.000   0.004   0.000   0.000   0.004
u_smoothing_root                   0.000   0.004   0.000   0.000   0.004
u_map_root                         0.000   0.003   0.001   0.000   0.004
u_load_root                        0.000   0.002   0.001   0.000   0.003
u_window_root                      0.000   0.003   0.000   0.000   0.003
u_bist                             0.001   0.002   0.000   0.000   0.002
u_fabric_root                      0.000   0.001   0.000   0.000   0.001
================================ ======= ======= ======= ======= =======
total                              3.154   1.746   1.199   0.908   7.007
================================ ======= ======= ======= ======= =======

Run idle
^^^^^^^^

================================ ======= ======= ======= ======= =======
unit                               flops   clock   logic    SRAM   total
================================ ======= ======= ======= ======= =======
(clock tree)                       0.000   0.732   0.000   0.000   0.732
(top level)                        0.009   0.000   0.200   0.000   0.209
u_ahb_regs                         0.158   0.002   0.003   0.000   0.163
u_input                            0.131   0.011   0.003   0.000   0.144
u_sequencer                        0.100   0.002   0.007   0.000   0.109
u_label_map                        0.024   0.004   0.009   0.064   0.100
u_smoother                         0.072   0.002   0.024   0.000   0.098
u_vector_store                     0.080   0.003   0.004   0.000   0.087
u_smoother.passes[]                0.068   0.004   0.006   0.000   0.077
u_selector                         0.041   0.002   0.007   0.000   0.050
u_smoother.u_output                0.017   0.002   0.000   0.000   0.019
u_cand_mem                         0.005   0.002   0.000   0.007   0.014
u_bist_start_sync                  0.009   0.000   0.000   0.000   0.009
u_reset_sync                       0.009   0.000   0.000   0.000   0.009
u_linebuf                          0.005   0.000   0.000   0.000   0.005
u_row_root                         0.000   0.004   0.000   0.000   0.004
u_map_root                         0.000   0.003   0.001   0.000   0.004
u_load_root                        0.000   0.002   0.001   0.000   0.003
u_bist                             0.000   0.002   0.000   0.000   0.002
u_line_root                        0.000   0.002   0.000   0.000   0.002
u_smoothing_root                   0.000   0.002   0.000   0.000   0.002
u_window_root                      0.000   0.002   0.000   0.000   0.002
u_fetch                            0.001   0.000   0.000   0.000   0.002
u_cost_array                       0.000   0.000   0.001   0.000   0.001
u_line_next0                       0.000   0.000   0.000   0.001   0.001
u_line_prev2                       0.000   0.000   0.000   0.001   0.001
u_line_next3                       0.000   0.000   0.000   0.001   0.001
u_line_prev0                       0.000   0.000   0.000   0.001   0.001
u_line_next2                       0.000   0.000   0.000   0.001   0.001
u_line_prev3                       0.000   0.000   0.000   0.001   0.001
u_line_prev1                       0.000   0.000   0.000   0.001   0.001
u_line_next1                       0.000   0.000   0.000   0.001   0.001
u_fabric_root                      0.000   0.001   0.000   0.000   0.001
u_cost_array.g_lane[]              0.001   0.000   0.000   0.000   0.001
u_cost_mem                         0.000   0.000   0.000   0.000   0.000
================================ ======= ======= ======= ======= =======
total                              0.728   0.780   0.267   0.078   1.853
================================ ======= ======= ======= ======= =======

Run pass_through
^^^^^^^^^^^^^^^^

================================ ======= ======= ======= ======= =======
unit                               flops   clock   logic    SRAM   total
================================ ======= ======= ======= ======= =======
(clock tree)                       0.000   0.732   0.000   0.000   0.732
(top level)                        0.009   0.000   0.203   0.000   0.212
u_ahb_regs                         0.158   0.002   0.003   0.000   0.163
u_input                            0.131   0.011   0.003   0.000   0.145
u_sequencer                        0.105   0.002   0.007   0.000   0.114
u_label_map                        0.024   0.004   0.009   0.066   0.103
u_smoother                         0.072   0.002   0.025   0.000   0.100
u_vector_store                     0.081   0.003   0.005   0.000   0.089
u_smoother.passes[]                0.069   0.004   0.006   0.000   0.078
u_selector                         0.043   0.002   0.008   0.000   0.054
u_smoother.u_output                0.017   0.002   0.000   0.000   0.019
u_cand_mem                         0.005   0.001   0.000   0.008   0.015
u_bist_start_sync                  0.009   0.000   0.000   0.000   0.009
u_reset_sync                       0.009   0.000   0.000   0.000   0.009
u_linebuf                          0.005   0.000   0.000   0.000   0.005
u_row_root                         0.000   0.004   0.000   0.000   0.004
u_map_root                         0.000   0.003   0.001   0.000   0.004
u_load_root                        0.000   0.002   0.001   0.000   0.003
u_fetch                            0.001   0.000   0.001   0.000   0.002
u_bist                             0.000   0.002   0.000   0.000   0.002
u_line_root                        0.000   0.002   0.000   0.000   0.002
u_smoothing_root                   0.000   0.002   0.000   0.000   0.002
u_window_root                      0.000   0.002   0.000   0.000   0.002
u_cost_array                       0.000   0.000   0.001   0.000   0.001
u_line_next0                       0.000   0.000   0.000   0.001   0.001
u_line_prev2                       0.000   0.000   0.000   0.001   0.001
u_line_next3                       0.000   0.000   0.000   0.001   0.001
u_line_prev0                       0.000   0.000   0.000   0.001   0.001
u_line_next2                       0.000   0.000   0.000   0.001   0.001
u_line_prev3                       0.000   0.000   0.000   0.001   0.001
u_line_prev1                       0.000   0.000   0.000   0.001   0.001
u_line_next1                       0.000   0.000   0.000   0.001   0.001
u_fabric_root                      0.000   0.001   0.000   0.000   0.001
u_cost_array.g_lane[]              0.001   0.000   0.000   0.000   0.001
u_cost_mem                         0.000   0.000   0.000   0.000   0.000
================================ ======= ======= ======= ======= =======
total                              0.740   0.780   0.273   0.080   1.873
================================ ======= ======= ======= ======= =======

Register groups of the largest units, workload run
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

============================================================ ====== =========
register group                                                flops        mW
============================================================ ====== =========
u_smoother.passes[].file.u_file.rows[].record_value[]          1472     0.291
u_smoother.passes[].u_pass.total_differ[]                        64     0.183
u_smoother.passes[].u_pass.total_same[]                          64     0.180
u_smoother.passes[].u_pass.neighbour_relative[]                  56     0.140
u_smoother.passes[].u_pass.source_record[]                       46     0.118
u_smoother.passes[].u_pass.neighbour_mismatches[]                24     0.078
u_smoother.passes[].u_pass.count[]                               12     0.051
u_smoother.passes[].u_pass.choice_label[]                        16     0.041
u_cost_array.g_lane[].u_lane.row[]                              384     0.467
u_cost_array.g_lane[].u_lane.pair[]                             352     0.433
u_cost_array.g_lane[].u_lane.latest[]                           320     0.325
u_cost_array.g_lane[].u_lane.remaining[]                         12     0.064
u_cost_array.g_lane[].u_lane.row_flush                            4     0.012
u_cost_array.g_lane[].u_lane.flush_pending                        4     0.011
u_cost_array.g_lane[].u_lane.cost_valid                           4     0.009
u_cost_array.difference[]                                        90     0.260
u_cost_array.skew0[]                                             72     0.256
u_cost_array.line_sums[]                                         80     0.205
u_cost_array.skew1[]                                             48     0.184
u_cost_array.compare_cost[]                                      48     0.181
u_cost_array.skew2[]                                             24     0.093
u_cost_array.narrowed[]                                          23     0.062
u_cost_array.lower[]                                              6     0.016
u_smoother.window[]                                             184     0.468
u_smoother.compare_diff[]                                        68     0.066
u_smoother.fetched[]                                             23     0.058
u_smoother.even_record[]                                         23     0.033
u_smoother.pair_low[]                                            23     0.032
u_smoother.pair_high[]                                           23     0.032
u_smoother.record_count[]                                         6     0.026
u_smoother.compare_count[]                                        6     0.025
u_linebuf.g_entry[].next[]                                      128     0.206
u_linebuf.g_entry[].prev[]                                      128     0.204
u_linebuf.g_address[].address[]                                  80     0.163
u_linebuf.request[]                                               8     0.050
u_linebuf.lb_write[]                                              8     0.030
u_linebuf.waiting[]                                               2     0.008
u_linebuf.write_active                                            1     0.004
u_linebuf.g_entry[].address[]                                    20     0.003
u_input.pack_prev[]                                              56     0.231
u_input.pack_next[]                                              56     0.229
u_input.pixel_prev[]                                              8     0.043
u_input.pixel_next[]                                              8     0.043
u_input.pixel_count[]                                            10     0.033
u_input.line_y[]                                                 11     0.029
u_input.line_begin                                                1     0.004
u_input.frame_start                                               1     0.004
============================================================ ====== =========
