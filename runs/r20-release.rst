r20: release 1.5 signed off
============================

Run r20 is the release run of commit f8a1114, which signs off release
1.5. Release 1.5 is release 1.4's layout to the byte with the testbench
opened (run r19 records that work). Between r19 and r20 the testbench
gained checks for the three survivors of the second mutant draw that
r19 left without a test, and the specification and the interface
document gained the rules that those checks need. No check found a
design fault, so no RTL, constraint or flow file changed.

The builds ran from clean clones of f8a1114 beside the locked limits,
with empty build folders (links under /var/cache) and empty home folders:
``make base`` and ``make layout`` and then ``make signoff
SIGNOFF_FLAGS=--record`` in one clone, and the same builds, ``signoff run
signoff/clover_pva.toml --release``, ``make grade-100`` and ``make
power-100`` in a second, at the same time. CI ran on a third clone
afterwards.

The testbench's changes since r19
---------------------------------

Every check, run and bound of r19's testbench stays.

=====================================  ==========================================================
file                                   change and what it adds
=====================================  ==========================================================
doc/spec.rst (Memory test)             a test's length, 10,255 ``clk`` cycles from the
                                       controller's start edge to ``bist_done`` by phase, and
                                       10,258 from the ``bist_start`` edge or the end of the
                                       CONTROL write's data phase
doc/spec.rst (Test modes)              with ``test_mode`` high and ``scan_en`` low the core works
                                       as in the functional mode, apart from the bypassed reset
                                       synchronizer and A_BIST_EN held low
doc/interface.rst                      Reads during a memory test: STATUS bits 3:1 read 0b001
                                       and BIST_FAIL 0x000 from the start to the drain
doc/integration.rst                    the test's time, 82.06 us at 125 MHz and 102.58 us at
                                       100 MHz, in place of about 0.08 ms
tb/clover_pva_tb.sv                    every memory test's length against 10,258 cycles, and
                                       STATUS and BIST_FAIL read during every test, in ``bist``,
                                       ``core_reset`` and ``bist_faults``; the run
                                       ``test_mode``
tb/clover_pva_clock_checks.sv          a test port check in every SRAM model, which fails on
                                       A_BIST_EN high in test mode
tb/run_bench.sh                        the run ``test_mode``
tests/faults/ (three new patches)      ``bist_fail_map_set_at_start``, ``bist_drain_short`` and
                                       ``test_mode_reset_stuck``
tb/README.rst, tests/cases/README.rst  the new checks and run, and the mutants
=====================================  ==========================================================

The ``test_mode`` run holds ``test_mode`` high and ``scan_en`` low from
before the reset: a memory test, which must run its course with
A_BIST_EN low, then two frames of ``short_frames`` with a core reset by
``rst_n`` in mid-row of the second, which is sent again from the first
``clk`` edge after ``rst_n`` rises. It is not one of the sign-off's runs.

The first build of this work (bda274c) bound the test port check from
the sign-off's bench file, and the sign-off's design check failed it::

   FAIL  design       13 of 14 items passed, 2 s
           fail bench/inside: 1 places where the bench reaches inside the design

Commit f8a1114 moves the check beside the clock and unit checks, which
the sign-off's bench does not read.

Mutants
-------

The three survivors of the seed 2 draw that r19 left open now each have
a check, planted as a sign-off fault with exactly the mutant's change:

=====  =======  ========================================  ==========================================
no.    set      change                                    caught by
=====  =======  ========================================  ==========================================
3      all      bit 3 of the fail map set at a test's     ``bist_fail_map_set_at_start``: BIST_FAIL
                start                                     read during the test in ``bist``
18     all      the core reset stuck low in test mode     ``test_mode_reset_stuck``: the
                (``pva_reset_sync.sv``, line 25; the      ``test_mode`` run
                check names the net after pass 2's
                record file)
92     control  the memory test's drain 4 cycles short    ``bist_drain_short``: the length check in
                                                          ``bist``
=====  =======  ========================================  ==========================================

The sign-off's bench runs ``bist``, so its own seed 2 count rose from 26
to 27 of 30 and from 14 to 15 of 20 (``--only mutants --seed 2`` on the
memory test checks' commit). It does not run ``test_mode``, so mutant 18
still survives there. Counted with the project's bench, every survivor
of both draws is caught or argued equivalent: 29 of 30 and 19 of 20 in
the release 1.4 draw, 29 of 30 and 17 of 20 in the seed 2 draw, the rest
equivalent. The sign-off's default draw in run r20 left the same seven
survivors as in r19, so its count stays at 26 of 30, exactly the bar.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at f8a1114 gave SIGNOFF PASS
with 32 checks passed, the frozen check among them, ``levels`` N/A as in
every release, and ``record`` N/A because the run wrote the figures
(r20-signoff.txt). The runs/signoff.csv that it wrote equals the
committed one to the byte, so no figure moved and the file was not
renewed::

   PASS  frozen       3 of 3 items passed, 214 s
   PASS  faults       16 of 16 items passed, 5999 s
   SIGNOFF PASS clover_pva: 32 passed; not applicable: levels, record

The release run, ``signoff run signoff/clover_pva.toml --release`` with
three jobs, gave SIGNOFF PASS with 33 checks passed, ``record`` (17 of 17)
among them, and ``levels`` N/A (r20-release-signoff.txt)::

   PASS  faults       16 of 16 items passed, 9198 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS clover_pva: 33 passed; not applicable: levels

Figures of both runs, equal to r18's and r19's:

=====================================  ==================================
figure                                 r20
=====================================  ==================================
setup slack, 8.0 ns, slow corner       +0.080 ns
hold slack, fast corner                +0.080 ns
power at 8.0 ns, workload run          16.044 mW
bench block cycles, latency            64, 14.829 line periods
mutants, all and control               26 of 30, 17 of 20 (same seven
                                       survivors as r19)
placed cells, utilization              35,722, 53.9 %
=====================================  ==================================

``make grade-100`` passed its 7 timing checks with +2.08 ns of setup and
+0.080 ns of hold slack at 10.0 ns (r20-grade100.txt).

``make signoff`` then ran the own checks on the same build: 12 of 12
passed in about 4,580 s, after the sign-off's 6,000 s (exit 0 after 10,577 s in all). The bench
ran all 21 runs, ``test_mode`` among them. The power ratios gave the
same figures as in r19 (idle 15.57 %, quarter 37.93 %, pass-through
15.69 % measured, against 15.73 %, 37.34 % and 15.89 % weighted), and
``base-equal`` found all six final files equal to release 1.4's::

   power-ratios: POWER RATIOS PASS
   ir-drop: IR DROP PASS
   handoff-timing: HANDOFF TIMING PASS
   base-equal: all 6 files equal the base's: PASS
   12 passed, 0 failed

A first start of both sign-off runs on these builds was stopped during
the fault check, when the machine's free memory fell to 82 MB: the two
sign-off processes held 8 GB each and twelve single-thread bench builds
of the fault check about 1.9 GB each. Both were started again on the same
builds, the release run with three jobs in place of six. The runs of
bda274c before them were stopped in the same way, after the design check
had failed.

Checksums
---------

Both clean builds of f8a1114 gave release 1.4's files to the byte:

.. code-block:: text

   31c1b705acfaeae2f6e1011817934e89  6_final.gds
   609cb448ebe6f95f0aea9335d566af97  6_final.def
   66787a2382654e51859870ee623e2b9a  6_final.v
   dafc9c4dcc0a78e5df93848441835e5b  6_final.slow.spef
   9be5c5a2c190bf061aa231ff1ed7dab5  6_final.typ.spef
   142c494497cee02b479127eb4f21e71d  6_final.fast.spef
   9b979a70d183de3ce341998fd8b573f6  clover_pva.v (synthesized)

``make base`` rebuilt release 1.4 and, in its tree, 1.3, 1.2, 1.1 and
1.0, each equal to its record: DEFs ``609cb448`` (r18), ``fe52ca5f``
(r15), ``9a28cf11`` (r13), ``d2893502`` (r12) and ``0df4a1cd`` (r11).

CI
--

``.ci/run`` with an empty home folder passed 11 of 11 steps in 1,257 s
on a clean clone of f8a1114, beside the two sign-off runs: the sign-off's
function checks 384 s, the short run of the 1080p60 lines 147 s and
``make base`` 647 s. That is over the 20 minutes aimed at, on a loaded
machine. On an idle machine c1fb191 took 1,015 s with the same steps.

What failed or went unchecked
-----------------------------

- The first build of this work, bda274c, failed the sign-off's design
  check, because the test port check was bound from the sign-off's bench
  file (see The testbench's changes). Commit f8a1114 fixed it, and its
  runs are the ones recorded here.
- The sign-off's own mutant count for its default draw stays at 26 of 30,
  exactly the bar, with the same seven survivors as in r19. Its bench sees
  the ports alone, and those survivors change only gate openings or
  registers that no port reads. The project's bench catches or argues
  each of them (testbench guide, Mutants).
- Mutant 18 of the seed 2 draw still survives in the sign-off's own
  count, because the ``test_mode`` run is not one of the sign-off's runs.
  The sign-off's fault check plants it and sees the ``test_mode`` run
  fail.
- The length check holds every memory test to 10,258 cycles from its
  event, as the two-state simulation gives it. On silicon the first
  synchronizer stage can add one cycle (the specification, Memory test),
  which no run shows.
- The sign-off's bench runs took 42 s and 41 s, over the 40 s that its
  bench check notes. They are the same runs as in r19, with ``bist``
  7 cycles longer.
- CI took 1,257 s beside the two sign-off runs, over the 20 minutes aimed
  at. It was not run again on an idle machine.
- ``make power-100`` was not run at f8a1114: it was started beside the
  fault checks and stopped to keep memory free. The 100 MHz figures come
  from f29dde7 on the same layout and with the same power and IR drop
  scripts (run r19's record).
- As in r19: the random starts of seeds 1, 6 and 8 fail in the two-state
  simulator and are not used, ``longest_line`` takes about two minutes,
  the case files stand 7,107 bytes under the case generator's limit, and
  setup and hold keep 80 ps of margin. The kit's extra DRC rules were not
  run again on the unchanged GDS.
