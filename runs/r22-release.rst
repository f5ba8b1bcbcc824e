r22: release 1.7, the settings handshake after a core reset
============================================================

Run r22 is the release run of commit 9c4c8fc. Release 1.7 is a new layout
of every layer, made by the full flow from release 1.6's design with one
RTL mend in the fabric's side of the settings handshake. It keeps release
1.6's die, core, pin shapes, pin order and ports. A layout of the mended
RTL on the working build, r22a, and its ``--record`` run came first, and a
first clean build, r22b, stopped on the committed hand-off views.

The fault and its mend
----------------------

The fabric's settings request is reset by ``hresetn`` alone, so it stays
high through a core reset, while the core's request synchronizer and
acknowledge restart from 0. A core reset that fell after the core's
acknowledge, before the fabric had seen it, therefore let the core take
the same request again after the release. The fabric, which had
synchronized the acknowledge from before the reset or read the cleared
one, dropped its request and, with a write waiting or ``loaded`` cleared,
started the next transfer at the next ``hclk`` edge, while the core still
held the old request and its second acknowledge. The design's assertions
``start_clear`` and ``copy_held`` failed.

=====================================  =====================================  =======================
fault                                  mend                                   test that fails before
=====================================  =====================================  =======================
After a core reset that cut a          The fabric starts no transfer for      ``settings_core_reset``
handshake just after the core's        three ``hclk`` edges after its
acknowledge, the fabric could start    request falls. The fabric reset's
its next transfer while the core held  hold register, now ``start_hold``,
the old request, and could count it    loads 1110 at the fall. The second
taken on that request's acknowledge.   acknowledge rises within 3P of the
                                       fall and reaches the fabric within
                                       4P, at most two ``hclk`` periods.
=====================================  =====================================  =======================

The mend keeps the second copy. It is of the transfer register that the
fabric counted as taken, which does not change before the hold ends, so
the core holds a set that is neither mixed nor stale, and its loaded flag
is set again. The specification (Clocking and resets) gives this
argument. Suppressing the second acknowledge would need the core to wait
after every release until a counted request has fallen, about seven
``clk`` cycles, which would put off the reload after a core reset. The
longest transfer times of the interface (Settings transfers) are
unchanged. In the worst case the request rose again at the fourth
``hclk`` edge after a fall at 125 MHz and at the fifth at 100 MHz, and
the hold allows the fourth. Only a rise that came at the third edge, at
125 MHz with a quick acknowledge, now waits one edge more. One case grows
longer: a core reset that falls while the core's acknowledge is high has
the reload's request raised at its release only if ``rst_n`` stays low
for 6H (120 ns) rather than ten ``clk`` cycles, because the request that
the fabric drops up to 2H + P after the fall is followed by the hold. The
interface (Settings transfers) states this.

The run ``settings_core_reset`` cuts 5,161 handshakes with ``rst_n`` low
for 2.0 to 4.0 ``clk`` periods, from 0.5 ns after the acknowledge in
0.5 ns steps, at eight ``hclk`` phases, for a lone write, a waiting write
and three writes. On the RTL before the mend it stops at its 18th cut
(a lone write, ``rst_n`` 17.5 ns after the acknowledge for 2.0 periods),
with both ``SMOOTH_PASSES`` 2 and 3::

   [787] ERROR handshake check start_clear: a transfer starts at 6297.3 ns while the core holds its acknowledge
   [6297000] %Error: pva_ahb_regs.sv:455: Assertion failed in clover_pva_tb.dut.u_ahb_regs.start_clear: 'assert' failed.

Run on to its end in the simulator of tools/, it fails ``start_clear`` at
217 ``hclk`` edges and ``copy_held`` at 72 ``clk`` edges, at every phase.
On the mended RTL it passes at both pass counts (350,091 cycles, 33 s),
and every other run of ``tb/run_bench.sh`` passes with the bound
handshake checks. In 217 cuts the core still acknowledges a request again
after it has fallen, which the hold makes harmless.

The error event and memory test start crossings were read, not
simulated, for the same fault, a handshake side that outlives the other
domain's reset while the other side restarts:

- Error events. A core reset holds the core's error request low for at
  least 3P (24 ns at 125 MHz, also in test mode, where the reset
  synchronizer is bypassed), longer than an ``hclk`` period, so the
  fabric samples the fall. The core's acknowledge synchronizer restarts at 0, though, while
  the fabric's acknowledge of the old event can still be high, so a
  request raised at the first two edges out of reset could be taken as
  acknowledged and dropped unseen. No error event can come then. Stream
  inputs are ignored until a frame start is accepted, at the first edge
  out of reset at the earliest, so the first error flag that either
  stream can raise (``vector_error`` in ``pva_vector_store``,
  ``luma_error`` in ``pva_input``, both registered) is set at the second
  edge out of reset. The crossing samples it at the third, when its
  synchronizer already holds the fabric's acknowledge. This rests on
  reading the RTL, and no run tests it.
- Memory test starts. After a fabric reset a start request rises two
  ``hclk`` edges after the release at the earliest, by when the core has
  seen the old request fall.

The layout
----------

The mend adds no register: ``start_hold`` is the fabric reset's hold,
which gains a load at the request's fall. The flow ran unchanged, on
release 1.6's floorplan and pins, and the layout is new in every layer.

=======  ===============================  ==============  ==============  ==============
run      build                            func setup      shift setup     hold (fast)
=======  ===============================  ==============  ==============  ==============
r22a     working build, mended RTL        +0.171 ns       +0.195 ns       +0.104 ns
r22      clean clone of 9c4c8fc           +0.171 ns       +0.195 ns       +0.104 ns
=======  ===============================  ==============  ==============  ==============

The figures are the flow's own, after the routed repair, with the slow
corner's 12 % more wire capacitance. The sign-off reads +0.184 ns of
setup and +0.101 ns of hold. Shift setup fell from +0.972 ns in r21 to
+0.195 ns (the sign-off's +0.236 ns) on the test-mode ``rst_n`` bound of
one period, which still holds.

r22a's ``--record`` run (``--only lock,design,bench,size,placement,
routing,power,slack,sdc,constrained,exceptions,clocks,goals,record
--record``) passed its 13 checks and wrote runs/signoff.csv, committed
in c8ec55d. r22b, a clean clone of c8ec55d, failed the sign-off's
``rebuilt`` check (0 of 6), because handoff/ still held release 1.6's
views. It was stopped after ``drc``. Commit 9c4c8fc copies the views
from the working build with ``make handoff-views``, and every other check
of r22b that ran passed.

Sign-off
--------

The build ran from a clean clone of 9c4c8fc beside the locked limits,
with an empty build folder (a link under /var/cache). ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_CORES=8`` built release 1.6's layout
(``make base``'s first step; its DEF equals r21's, ``64ec57fe``), ran the
full flow to the GDS and the hand-off views, then the whole sign-off with
the release bars, and the own checks (runs/r22-signoff.txt):

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 281 s
   PASS  power        4 of 4 items passed, 428 s
   PASS  mutants      2 of 2 items passed, 1216 s
   PASS  lvs          13 of 13 items passed, 1347 s
   PASS  drc          3 of 3 items passed, 1398 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       16 of 16 items passed, 2927 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS clover_pva: 33 passed; not applicable: levels

``levels`` does not apply, because the block holds no hardened block of
its own. The record check compared the run with runs/signoff.csv. The
working build, r22b and r22 give the same files to the byte (GDS
``d3a37b14``, DEF ``91005260``, final netlist ``32a76578``).

The frozen check compares the layout with release 1.6's rebuilt DEF and
keeps the ports, the pin shapes, the pin order and the outline, with no
change in any. Its figures show the new layout: 6,567 cells added, 6,924
removed, 14,704 resized, 29,807 moved and 40,606 nets rerouted.

=============================  ==================  ==================
figure                         release 1.6 (r21)   release 1.7 (r22)
=============================  ==================  ==================
setup slack, slow corner       +0.164 ns           +0.184 ns
hold slack, fast corner        +0.106 ns           +0.101 ns
setup slack at 10.0 ns         +2.16 ns            +2.18 ns
workload power, sign-off       16.055 mW           16.167 mW
synthesized cells              24,876              24,783
standard-cell area             734,761 um2         733,141 um2
wire length                    3.481 m             3.437 m
routed standard cells          37,166              36,380
mutants caught, sign-off       27 of 30, 18 of 20  27 of 30, 18 of 20
coverage, lines and branches   99.6 %, 97.8 %      99.6 %, 97.8 %
=============================  ==================  ==================

The sign-off's mutants are the same changes as in r21, with the same
survivors (4, 19 and 21, and 99 and 100), which the project's faults and
arguments answer (testbench guide, Mutants). The second draw
(``signoff run --only mutants --seed 2 -j 3``, on the working build)
caught 27 of 30 and 16 of 20, with 23, 97 and 98 proved equivalent. Its
survivors (11, 15 and 18, and 90, 102, 105 and 111) are the changes that
the testbench guide already answers, 111 being the former 110.

The own checks then passed 10 of 11: the bench's 25 runs, the scan shift
through the eight chains, the four-state reset, the random starts, the
memory fault sweep on the final netlist, the power ratios, the IR drop,
the clock report, the hand-off timing and the revision ties. The floorplan
check on the routed layout (``check-layout``) failed one of its 100
items:

.. code-block:: text

   check planned size: FAIL (36380 placed cells against about 30000)

The tree and the repairs take the layout from 31,709 cells after
detailed placement, where the specification counts the planned size and
CI's floorplan check passes, to 36,380, 786 fewer than release 1.6's
routed layout but still over the 36,000 that the check allows. It stands
in signoff/pending, and release 1.7 is therefore not signed off in full.

Power and IR drop
-----------------

========================================  =========  =========  ======
figure                                    r21        r22        limit
========================================  =========  =========  ======
idle standard-cell power                  15.85 %    15.68 %    16 %
idle SRAM power (estimate)                2.35 %     2.35 %     10 %
quarter-load block power (estimate)       38.07 %    38.13 %    40 %
pass-through standard-cell power          15.96 %    15.80 %    16 %
pass-through SRAM power (estimate)        2.42 %     2.42 %     10 %
IR drop at 1.25 x full load, VDD and VSS  0.092 %,   0.093 %,   2 %
                                          0.085 %    0.087 %
idle / quarter at 100 MHz                 14.68 %,   14.55 %,   16 %,
                                          36.67 %    36.77 %    40 %
========================================  =========  =========  ======

The frame power at full load rose from 16.41 to 16.51 mW (standard
cells 13.46 to 13.56 mW), while the idle and pass-through ratios fell.
The 1,481-cycle lines give 15.85 % and 16.00 % for those two ratios, and
the measured 1080p60 frame, which the specification's power measurement
defines, 15.68 % and 15.80 %. The 100 MHz figures come from ``make
power-100`` on a build whose layout files equal r22's
(runs/r22-power100.txt), and the timing at 10.0 ns from ``make
grade-100`` on the same build (runs/r22-grade100.txt): setup +2.18 ns,
hold +0.101 ns.

CI
--

``bash .ci/run`` on a clean clone of 3fdf905 with an empty home folder
passed 12 of 12 steps in 1,121 s, beside r22's sign-off. The new step
``handshake`` took 35 s. The rebuild of the releases, now with release
1.6 first, was the longest step (1,118 s), beside the bench steps. At
edb4be3, whose tested files are the records' commit's, it passed 12 of
12 in 1,060 s with only a two-core DRC run beside it, the rebuild again
the longest step (1,058 s).

A later run on a clean clone of 8374051, with the disk nearly full of
working builds, failed after 870 s: the rebuild of the releases ended
with "No space left on device" while writing a parasitics file. With the
working builds removed, a clean clone of 8374051 passed 12 of 12, the
rebuild in 775 s, and left 12 GB in build/. Since 70f14d1, .ci/run stops
before any step where build/'s disk has under 16 GB free. At 70f14d1 it
passed 12 of 12 in 752 s with nothing beside it, the rebuild again the
longest step (750 s).

DRC with the kit's extra rules
------------------------------

The kit's extra DRC rules ran apart on the working build's GDS, which
equals r22's to the byte (``signoff run
signoff/clover_pva_drc_extra.toml --only drc -j 2``, with its own
``--out``): 862 rules, 0 markers, in 7,680 s beside the other runs.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7680 s
           note: density was not checked

What failed or went unchecked
-----------------------------

- The own check ``check-layout`` fails on the routed layout's cell count
  (above). Release 1.7 is therefore not signed off in full, although the
  sign-off passed.
- The core can still acknowledge a settings request again after a core
  reset, a request that the fabric has already counted. The mend makes
  this harmless but does not remove it (see The fault and its mend).
- The error event crossing is argued free of the same fault from the RTL
  alone, and no run tests a core reset in the first cycles of an error
  handshake.
- The second mutant draw, ``make grade-100`` and ``make power-100`` ran
  on builds whose layout files equal r22's by checksum, not in r22's
  clean clone.
- The sign-off's bench runs took 65 s, over the 40 s that its bench
  check notes. ``settings_core_reset`` is not among its twelve runs, so
  its mutants do not see it. ``make bench`` and CI run it.
- The kit's extra DRC rules ran on the working build's GDS, which equals
  r22's (``d3a37b14``), not in r22's clean clone (see DRC with the kit's
  extra rules).
- ID and REVISION are unchanged, so firmware cannot tell release 1.7 from
  releases 1.2 to 1.6.
