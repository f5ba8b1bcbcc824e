r19: release 1.5, the testbench's open cases on the 125 MHz layout
==================================================================

Run r19 built commit 7570e63 for release 1.5. Release 1.5 is a
verification release of release 1.4: it opens the testbench, closes the
cases that release 1.4 left open, measures the power of the 1080p60 frame
from runs on its own lines, and measures the 100 MHz grade's power. No new
test failed on the design, so no RTL, constraint or flow file changed, and
the layout is release 1.4's to the byte.

Every build ran from a clean clone of 7570e63 beside the locked limits,
with an empty build folder (a link under /var/cache) and an empty home
folder, on one machine at the same time: ``make signoff
SIGNOFF_FLAGS=--record`` in one clone, ``make layout``, ``signoff run
signoff/clover_pva.toml --release`` and ``make grade-100`` in a second,
CI (``.ci/run``) in a third, and ``make layout`` and ``make own-checks``
in a fourth. Release 1.5 was not signed off in this run: every check
passed, but not in one run, and the frozen check's configuration had to
change after the runs (see Sign-off). Run r20 signed it off at commit
f8a1114, after the checks that close the three open survivors of
the second mutant draw (its own record).

The testbench's changes
-----------------------

Every check, assertion, case and bound of release 1.4's testbench stays.
The twelve runs of the sign-off's bench (design.json) keep their
plusargs. Once every line time stood behind one function, the logs of
the existing runs were the same to the byte at 8.0 ns and at 10 ns, and
``power_mw``, ``bench_block_cycles`` and ``bench_latency_line_periods``
are release 1.4's (the release run's ``record`` check). Each change to
tb/ and tests/ since release 1.4:

=====================================  ==========================================================
file                                   change and what it adds
=====================================  ==========================================================
tb/clover_pva_tb.sv                    every line time behind one function; the 1080p60 line
                                       schedule (``+lines=1080p60``); the latency bound over the
                                       actual lines and a table of every block row's latency;
                                       the tests ``long_lines``, ``longest_line`` and
                                       ``held_write``
tb/run_bench.sh                        run names mapped to their plusargs, the runs with long
                                       lines and ``held_write``; ``BENCH_STARTS`` reruns runs from
                                       all ones or random start states
tb/clover_pva_clock_checks.sv          the packer check (every byte gate of the luma packer, both
                                       ways) and the held check (every line buffer's held-address
                                       gate, both ways, and every read that the held word serves
                                       against the SRAM model's word)
model/gen_cases.py,                    the case ``held_write``: two 24-line frames in which the
tests/cases/held_write.hex             second frame writes the words that the first left held in
                                       the line buffers, and then reads them again
tests/faults/ (nine new patches)       ``packer_accept_stuck``, ``held_gate_write_open``,
                                       ``held_gate_test_open``, ``linebuf_read_enable_stuck``,
                                       ``held_flag_kept_on_write``, ``last_pass_source_unreset``,
                                       ``lane0_flush_sets_row``, ``line_next3_test_port_off``,
                                       ``line_next3_test_read_always``, each planted by the
                                       sign-off's fault check
tb/README.rst, tests/cases/README.rst  the runs, the line schedule, the new checks, the mutants
=====================================  ==========================================================

The own checks now start with every run of the testbench in Verilator
(``make bench``), with the clock and unit checks, and add
``random-starts`` (``idle`` and ``core_reset`` from all ones and from two
random starts) and ``check-layout`` (the floorplan targets on the routed
layout). The simulator's make include in tools/ runs the new runs too. It
had judged every run a failure since the simulator began to end its logs
with a count of unprinted warnings, and now reads the bench's last line.

The 1080p60 line at 125 MHz
---------------------------

The 1080p60 line lasts 400/27 us, 1,851.85 cycles at 8.0 ns, so the
bench's schedule starts line n of a run floor(n x 400/27 us / 8 ns)
cycles after the first: 23 lines of 1,852 cycles and 4 of 1,851 in every
27, in that order. Four runs take the power runs' frames (two 48-line
frames, 16 blank lines between them) on that schedule, ``long_lines``
(two 24-line frames, every block flagged) runs it in CI, and
``longest_line`` sends a 24-line frame of 67,000-cycle lines and a
blanking of 603,000 cycles. The latency of each block row, from the
first pixel of line 8R to the row's first vector, in the lines of the
schedule (``make bench`` at 7570e63):

=====================  =====  ==========================  ==============
run                    frame  rows 0 to 4                 row 5 (last)
=====================  =====  ==========================  ==============
workload_1080p60       0, 1   27,153 to 27,154 cycles,    20,564 cycles,
                              14.663 line periods         11.10
quarter_1080p60        0, 1   the same                    the same
idle_1080p60           0, 1   27,151 to 27,152, 14.662    20,562, 11.10
pass_through_1080p60   0, 1   27,151 to 27,152, 14.662    20,562, 11.10
=====================  =====  ==========================  ==============

Every row of ``long_lines`` leaves within 14.663 line periods, and the
long frame of ``longest_line`` within 14.018 (939,228 cycles). Each run
also passed its output comparison with the model and its 64-cycle block
period (64.00 cycles a block in every run). The latency check was seen to
fail once, on a scratch copy of the bench whose bound was lowered to 14
line periods: ``workload_1080p60`` failed on its ten rows at 14.66.

The specification now lists every counter and timer of the core with its
width, what it counts and what it does at its end (Luma stream). None
counts the idle cycles of a line or a blanking, so no line period or
blanking is too long. ``longest_line`` leaves more than 2^16 idle cycles
after each line's pixels, and passes. Design review case 67 is closed.

The packer and the held-address gate
------------------------------------

The packer check judges every pixel by the specification's packer rule
(Registers that load less often) and fails a run when a byte gate opens
outside it or stays closed where it needs one. The held check keeps its
own held address and flag from the rules of Memories, holds the
held-address gate to its row of the unit gate table both ways, and
compares every read that the held word serves with the SRAM model's word
at that address. Each was seen to fail on its fault, and the sign-off
plants each fault:

=============================  ==========  ===============================================
fault                          run         first error
=============================  ==========  ===============================================
``packer_accept_stuck``        isolated    ``u_input.u_packer_check: pack byte 0 gate open
                                           in cycle 13, outside its rule``
``held_gate_write_open``       isolated    ``u_line_prev3.u_held_check.reuse: held gate
                                           open in cycle 19335, outside its rule``
``held_gate_test_open``        bist        ``u_line_prev0.u_held_check.reuse: held gate
                                           open in cycle 62616, outside its rule``
``linebuf_read_enable_stuck``  isolated    ``u_line_prev0.u_held_check.reuse: held word
                                           0x0000000000000000 for address 0 in cycle
                                           19179, the macro holds 0x7e7a462766a9d1ab``
``held_flag_kept_on_write``    held_write  ``u_line_prev0.u_held_check.reuse: held gate
                                           closed in cycle 84160, which its rule needs``
=============================  ==========  ===============================================

No run wrote a held word while its flag was set before ``held_write``, so
the flag's clear was never exercised. In ``held_write`` each of the eight
line buffers takes one such write, and three of them read the word again.
The held checks count 83,953 of the workload run's 207,860 line buffer
read requests (40 %) served by the held word. The specification had given
47 % from run r14, which this count does not reproduce, and now gives
the count.

Mutants
-------

The sign-off's mutant check on release 1.4's sources left seven
survivors. Its bench sees the ports alone, and every survivor changes a
gate opening or a register that no port reads, so the sign-off's own
counts stay at 26 of 30 and 17 of 20. Counted with the project's bench
(its clock and unit checks, planted as the sign-off's faults), survivor by
survivor:

=====  =======  =============================================  ============================  ==============================
no.    set      change                                         release 1.4                   release 1.5
=====  =======  =============================================  ============================  ==============================
4      all      tracker enable term stuck at 1                 caught by                     the same
                (``u_cand_mem``)                               ``cand_mem_tracker_open``
10     all      ``vector_data`` never reset                    argued equivalent             argued again on today's RTL
19     all      pass 2 pipeline enable term stuck at 1         caught by                     the same
                                                               ``last_pass_pipeline_open``
21     all      pass 2 ``source_valid`` never reset            argued equivalent, wrongly    caught from all ones,
                                                                                             ``last_pass_source_unreset``
97     control  ``u_input.pixel_accept`` stuck at 1            not caught                    caught by the packer check,
                                                                                             ``packer_accept_stuck``
99     control  ``vector_sol`` never reset                     argued equivalent             argued again on today's RTL
100    control  lane 2 ``cost_valid`` inverted                 caught by                     the same
                                                               ``lane2_valid_inverted``
=====  =======  =============================================  ============================  ==============================

With the project's bench the draw is caught 29 of 30 over all modules and
19 of 20 in control, each with one argued equivalent, against 28 and 18
before. The argument for mutant 21 had missed that the second pass's
pipeline gate and the smoothing root stay open from the reset to the
first row (23,048 cycles of ``idle`` from all ones). A second draw
(``--seed 2``) also meets both bars with no margin in the sign-off (26 of
30, 14 of 20). Three of its survivors are now planted as faults, four
are argued equivalent, and three stay open (testbench guide, Mutants).
In run r19 the sign-off's check drew the same mutants and left the
same seven survivors (86.7 % and 85.0 %).

Power: the measured 1080p60 frame
---------------------------------

The power check now measures the 1080p60 frame from the four runs on the
1080p60 lines, whose windows hold whole lines of the schedule (active
lines 16 to 31 of each frame, two blank lines), weighted 1,080 to 45.
Release 1.4 weighted the 1,481-cycle lines with rest cycles. Both, from
the own checks of run r19, typical corner, extracted wires:

====================================  ==========  ===========  =======
figure                                measured    weighted     limit
                                      (r19)       (r18 method)
====================================  ==========  ===========  =======
full load, block                      16.372 mW   16.669 mW
idle standard-cell power              15.57 %     15.73 %      16 %
idle SRAM power (estimate)            2.35 %      2.35 %       10 %
quarter-load block power (estimate)   37.93 %     37.34 %      40 %
pass-through standard-cell power      15.69 %     15.89 %      16 %
pass-through SRAM power (estimate)    2.42 %      2.42 %       10 %
IR drop at 1.25 x full load, VDD      0.081 %     0.083 %      2 %
IR drop at 1.25 x full load, VSS      0.084 %     0.085 %      2 %
====================================  ==========  ===========  =======

Every ratio is met, and the idle margin grows from 0.27 to 0.43 points.
The measured full load is 1.8 % lower. Its standard cells draw 1.3 %
more, and its SRAMs 14 % less: the kit's SRAM model charges each clock
edge by the share of time that the enable is high, which is lower on the
longer lines for the same accesses (2.95 mW against 3.41 mW).

The 100 MHz grade's power
-------------------------

``make power-100`` runs the power and IR drop checks with ``clk`` at 10.0
ns on the same layout, on the 1080p60 runs at 10 ns (lines of 1,481 and
1,482 cycles). On the release 1.4 layout (r18 checksums, equal to r19's)
at commit f29dde7, whose power and IR drop scripts are this release's:

====================  ===============  ==========  ========  =========
run (100 MHz)         standard cells   clock tree  SRAM      block
====================  ===============  ==========  ========  =========
full load             13.048 mW        4.062 mW    3.409 mW  16.457 mW
quarter load          5.326 mW         2.032 mW    0.696 mW  6.021 mW
idle                  1.893 mW         0.972 mW    0.080 mW  1.973 mW
pass-through          1.909 mW         0.972 mW    0.083 mW  1.992 mW
====================  ===============  ==========  ========  =========

The ratios are 14.51 % (idle standard cells), 2.35 % (idle SRAMs),
36.59 % (quarter-load block), 14.63 % and 2.42 % (pass-through), and the
IR drop at 1.25 times full load is 0.083 % on VDD and 0.084 % on VSS.
Every target is met. The integration notes give them (Speed grades).

Sign-off
--------

Release 1.5 is not signed off. Every check of the sign-off passed at
7570e63, but in two runs, and the frozen check failed on its
configuration:

- ``make signoff SIGNOFF_FLAGS=--record`` passed 30 checks and gave
  ``levels`` N/A, with ``frozen`` in error. The kernel's out-of-memory
  killer then stopped the sign-off (6.6 GB) while its ``faults`` check ran
  beside the release run's, so ``faults`` and ``record`` were not judged in
  this run and runs/signoff.csv was not renewed. Its own checks were
  stopped too, and ran in the fourth clone instead.
- ``signoff run --release`` passed 32 checks, ``faults`` (13 of 13) and
  ``record`` (17 of 17) among them, and gave SIGNOFF FAIL on ``frozen``
  alone.

The frozen check's start was release 1.4's final DEF, which make base
rebuilds, and the check refused it::

   ERROR frozen       0 of 1 items passed, 11 s
           error run: frozen.start is the final layout itself

The two DEFs are the same to the byte, which is what this release must
show, but the check takes no start equal to the final layout. Commit
c1fb191 holds the pins, their order and the outline to release 1.3's
final DEF instead, as release 1.4 did, and make signoff now has the base
build it in its tree. The new own check ``base-equal`` holds the final
DEF, GDS, netlist and three SPEFs to release 1.4's by checksum (it passed,
and failed as it should against release 1.3's files). The frozen check
alone, with that configuration, on a build whose layout has these
checksums::

   PASS  frozen       3 of 3 items passed, 103 s

A whole run of ``make signoff`` and of the release run at the final commit
is the one step left before the release is signed off.

Figures of the release run (r19-release-signoff.txt), equal to r18's:

=====================================  ==================================
figure                                 r19
=====================================  ==================================
setup slack, 8.0 ns, slow corner       +0.080 ns (func), +1.551 ns (shift)
hold slack, fast corner                +0.080 ns (func and shift)
power at 8.0 ns, workload run          16.044 mW, 23,585 nJ
bench block cycles, latency            64, 14.829 line periods
coverage, lines and branches           99.47 %, 97.66 %
mutants, all and control               86.7 %, 85.0 % (26 of 30, 17 of 20)
IR drop, sign-off                      0.066 % (0.797 mV)
placed cells, utilization              35,722, 53.9 %
router, DRC and LVS markers            0
=====================================  ==================================

``make grade-100`` passed its 7 timing checks with +2.08 ns of setup and
+0.080 ns of hold slack at 10.0 ns (r19-grade100.txt).

``make own-checks`` at 7570e63, on the fourth clean clone, passed 11 of
11 in 4,779 s: every testbench run in Verilator, scan shift, four-state
reset, random starts, memory faults on the final netlist, power ratios
(1,759 s, eight gate-level runs), IR drop, clock report, hand-off timing,
revision ties and ``check-layout`` (99 of 99 on the routed layout). Their
power and IR drop reports are in r19-power.txt. ``base-equal``, added at
c1fb191, passed on a build with these checksums.

Checksums
---------

The layout, netlists and parasitics equal r18's to the byte, and so do
those of release 1.4 as make base rebuilds it from aaae3a0:

.. code-block:: text

   31c1b705acfaeae2f6e1011817934e89  6_final.gds
   609cb448ebe6f95f0aea9335d566af97  6_final.def
   66787a2382654e51859870ee623e2b9a  6_final.v
   dafc9c4dcc0a78e5df93848441835e5b  6_final.slow.spef
   9be5c5a2c190bf061aa231ff1ed7dab5  6_final.typ.spef
   142c494497cee02b479127eb4f21e71d  6_final.fast.spef
   9b979a70d183de3ce341998fd8b573f6  clover_pva.v (synthesized)

All three clean builds of r19 gave these files.

``make base`` rebuilt release 1.4 and, in its tree, 1.3, 1.2, 1.1 and
1.0, each equal to its record: DEFs ``609cb448`` (r18), ``fe52ca5f``
(r15), ``9a28cf11`` (r13), ``d2893502`` (r12) and ``0df4a1cd`` (r11).

CI
--

``.ci/run`` with an empty home folder passed 11 of 11 steps in 1,015 s
on a clean clone of c1fb191, with the machine otherwise idle: the
sign-off's function checks 270 s, the short run of the 1080p60 lines
163 s (most of it the bench's build with 8 threads), ``make base`` 519 s
(five layouts), and the current flow through placement with its checks
49 s. On 7570e63, beside the two sign-off runs, it took 1,768 s (the
short run 425 s with 4 threads, the base 843 s), so the short run now
builds with 8 threads.

What failed or went unchecked
-----------------------------

- No single run gave SIGNOFF PASS. The frozen check refused release 1.4's
  DEF as its start, since it is the final layout to the byte, and the
  make signoff run lost its sign-off to the out-of-memory killer during
  ``faults``, with four clean builds on one machine of 47 GB. Commit
  c1fb191 changes the frozen check's start to release 1.3's DEF and adds
  ``base-equal``. Neither ``make signoff`` nor the release run has run
  whole at c1fb191.
- The sign-off's bench runs took 55 s together on the loaded machine (43 s
  in r18), over the 40 s that its bench check notes. They are the same
  runs as in release 1.4.
- The sign-off's own mutant counts did not move (26 of 30, exactly the
  bar, and 17 of 20). Its bench sees the ports alone, and the survivors
  that its draw leaves change only gate openings or registers that no
  port reads. The project's bench catches them, and the sign-off's fault
  check plants them, but its mutant check does not count that.
- Three survivors of the ``--seed 2`` draw have no test: a fail map bit
  set at a test's start (no run reads BIST_FAIL during a test, and no
  document fixes its value then), pass 2's record file held in reset in
  test mode (no run drives ``test_mode``), and a memory test 4 cycles
  short (no document fixes a test's length).
- The random starts of seeds 1, 6 and 8 fail on the clean design in the
  two-state simulator, because they start the core reset synchronizer at
  0 and give ``rst_n`` no falling edge, after which a lane assertion
  without a reset term fires. They are not used. The runs with long lines
  were not run from random starts.
- ``longest_line`` takes about 92 to 126 s, over the minute aimed at, and
  runs in the own checks only.
- The case files total 11,992,893 bytes, 7,107 bytes under the case
  generator's own limit of 12 MB, so a further case needs room.
- In ``held_write`` only three line buffers read a rewritten word again,
  and no next-frame buffer does.
- The setup margin is 80 ps, on a led line buffer's read, and hold is 80
  ps, on a scan shift path, as in release 1.4.
- The kit's SRAM model makes every SRAM and block figure an estimate, and
  its charge per edge follows the enable's duty, so the SRAM figures move
  with the line length at the same accesses.
- The timing at 10.0 ns leaves out the ``sdc`` check, whose target item
  holds ``clk`` to 8.0 ns. The views' ``clk`` arcs are release 1.4's.
- The kit's extra DRC rules were not run again: the GDS is r18's
  (``31c1b705``), on which they found no marker.
- Sign-off's DRC leaves out density, and the macros are black boxes in DRC
  and LVS, as in every release.
