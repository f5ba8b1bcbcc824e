r09 and r10: root clock gates, and the release run
==================================================

Run r09 built the root-gated RTL (commit 569e133) with the clock-tree flow
of commit 71991f8 to GDS and hand-off views, then ran the whole sign-off
and the project's own checks. Run r10 is the release run: commit fa2f7ad,
which holds the same RTL, constraints and flow, built from a clean
checkout with an empty build folder by ``make signoff
SIGNOFF_FLAGS=--record``, followed by ``signoff run
signoff/clover_pva.toml --release`` on that layout. The two builds gave
the same final DEF, netlist and parasitics (md5 ``0df4a1cd`` for the DEF,
``e0d3e83b`` for the netlist). Their GDS files differ only in the header's
write time.

Cause and fix
-------------

On r08 the power check missed idle standard-cell power (26.7 % of full
load against 16 %) and quarter-load block power (42.8 % against 40 %).
Two things were wrong. The check averaged whole runs, whose resets, fill,
drain and long blanking are no sample of the 1080p frame. It now measures
the steady active lines and the rest between frames apart and weights
them 1,080 to 45 (see Power measurement in the specification). On r08's
layout that alone gave 24.4 % and 39.0 %. The other cause was the clock
tree. At idle it drew 2.0 mW of the 3.8 mW of standard-cell power,
because its trunk ran to every one of some 210 unit gates. The per-instance
report also showed the label map's port toggling every cycle with the map
phase although only 6.8 % of cycles access the map.

The RTL now has a second level of clock gates: six root gates on ``clk``
and one on ``hclk``, each the OR of its units' requests, standing beside
the clock root so that a closed root stops its whole subtree (see Clock
gating in the specification). The label map port holds between accesses,
the luma registers load only for lines that are written, and the output
vector register loads once for an undecided block. The plan was reviewed
before the RTL change, and its 18 cases are rows 16 to 33 of the design
review. The clock-tree stage places and fixes the root gates beside the
clock root before the trees are built.

Power, before and after
-----------------------

Power check on extracted wires at the typical corner, weighted 1080p
frame. SRAM and block figures are estimates, since the kit's SRAM model
gives one energy per access.

==========================  ==========  ==========  ==========  =========
figure                      r08, whole  r08, frame  r09, frame  limit
                            runs        weighting   weighting
==========================  ==========  ==========  ==========  =========
idle standard cells         26.7 %      24.4 %      12.1 %      16 %
idle SRAM                   9.1 %       7.1 %       1.2 %       10 %
quarter-load block          42.8 %      39.0 %      32.8 %      40 %
==========================  ==========  ==========  ==========  =========

=========  ==============  =========  =========  ==========  ==========
run (r09)  standard cells  SRAM       block      flops       clock tree
=========  ==============  =========  =========  ==========  ==========
workload   14.46 mW        6.89 mW    21.35 mW   8.06 mW     3.45 mW
quarter    6.07 mW         0.93 mW    7.00 mW    3.14 mW     1.73 mW
idle       1.75 mW         0.08 mW    1.83 mW    0.72 mW     0.77 mW
=========  ==============  =========  =========  ==========  ==========

At idle the clock tree now draws 0.77 mW, against 2.02 mW on r08 with the
same weighting. Sign-off's own power figure, from the whole workload run,
fell from 19.04 mW to 16.20 mW.

Sign-off of r09
---------------

The whole sign-off passed every check but mutants and record. Record
failed because power, setup slack and wire length moved more than 2 %
from r08's figures, which the release run renews.

================  =============================================================
check             result (r09)
================  =============================================================
slack             PASS: setup +0.926 ns (func, slow), +1.903 ns (shift, slow);
                  hold +0.105 ns (fast)
clocks            PASS: slew 116 ps at typical, skew 0.27 ns, port skew
                  0.12 ns, latency 2.34 ns (slow)
drc, lvs          PASS (main rules)
ir                PASS: 0.060 % at 16.2 mW, fed at the five taps a rail
power             16.20 mW at the workload (typical), 2.82 mW of it clock
gatesim           PASS, with the memory test's fault test in ``bist``
coverage          PASS: 99.4 % of lines, 97.5 % of branches
mutants           FAIL: 25 of 30 over all modules (bar 26), 17 of 20 in control
placement         34,458 placed cells, 53.4 % utilization
================  =============================================================

The worst paths, from scripts/path_summary on r09's sign-off:

.. code-block:: text

   func setup at slow_1p08V_125C: slack +0.926 ns (clk)
       from u_smoother.passes[2].u_pass.label[0]$_DFF_PP0_
       to   u_smoother.u_output.out_vector[0]$_DFF_PP0_
       launch clock at 2.429 ns, data arrives at 10.503 ns (10 stages, 8.074 ns)
       capture clock at 12.230 ns
   func hold at fast_1p32V_m40C: slack +0.105 ns (clk)
       from in_vec_data[7]
       to   u_vector_store.vector_data[7]$_DFF_PP0_
   shift setup at slow_1p08V_125C: slack +1.903 ns (path delay)
       from rst_n
       to   u_sequencer.centre_word[49]$_DFFE_PP0P_
   shift hold at fast_1p32V_m40C: slack +0.105 ns (clk)
       from in_vec_data[7]
       to   u_vector_store.vector_data[7]$_DFF_PP0_

The worst setup path now ends at the output vector register, whose load
now waits for a decided block's label (0.93 ns against 1.28 ns on r08).
The clock report gives ``clk`` latency of 2.31 to 2.60 ns at the slow
corner over 6,978 registers (skew 0.29 ns), with the SRAM clock pins at
2.22 to 2.47 ns.

Own checks of r09
-----------------

All seven passed: scan shift (eight chains), four-state reset, the memory
fault sweep on the final netlist from four start states, power ratios
(above), IR drop (1.15 mV, 0.096 %, at 1.25 times full load, 21 um north
of u_cost_mem), clock report and hand-off timing (func setup +0.883 ns at
slow and hold +0.110 ns at fast from the hand-off views alone, against
sign-off's +0.926 and +0.105).

Mutants
-------

25 of 30 over all modules are caught, one short of the bar. The fault hook
of the bench's own SRAM models caught the memory test's flag clear, but
the root gates brought a new expression into the draw, a stuck term of the
candidate memory wrapper's tracker enable. It only keeps its gates and the
map root open. The other survivors are a stuck term of pass 2's pipeline
enable, which only lets its read addresses run between blocks, and three
registers without reset (a vector store field, pass 2's first valid bit and
a fabric synchronizer flop), whose stale values are either cleared in the
two reset cycles of the synchronizer or never read. None of them reaches a
port. The project's clock checks, which would see the two enable terms,
bind into the gate wrapper and do not act in the sign-off's mutant builds;
an extra bench with them caught nothing more.

The release run r10
-------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of fa2f7ad
with an empty build folder rebuilt the layout of r09 exactly (the DEF and
netlist checksums above) and gave SIGNOFF OPEN: 28 checks passed, the
mutant check failed on the pending row, and record wrote runs/signoff.csv.
The lock check had nothing to compare in that checkout, because the
locked limits' source folder is not beside it. It passed in the
``--release`` run, which ran from a checkout of the same commit beside
that folder on the same build. runs/r10-signoff.txt holds the report's
lines, without the lock line.

.. code-block:: text

   SIGNOFF OPEN clover_pva (not signed off): 28 passed; open: mutants;
   not applicable: lock, frozen, levels, faults, record

``signoff run signoff/clover_pva.toml --release`` on that layout, from a
checkout of fa2f7ad, passed 29 checks and failed two: mutants, which a
release allows no pending row for, and record, because that checkout
still held r08's runs/signoff.csv. The renewed file is committed with this
record, and the release run was repeated from a checkout of that commit
(e7951d5) on the same build. It failed on mutants alone:

.. code-block:: text

   PASS  record       17 of 17 items passed
   SIGNOFF FAIL clover_pva (not signed off): 30 passed; failed: mutants;
   not applicable: frozen, levels, faults

On the final routed netlist the sign-off's gatesim passed the ``bist`` run
from three random starts and from all ones: the March test of all 11
macros started from AHB and from ``bist_start``, then a test with a stuck
bit in the cost memory, which must fail with exactly that macro's bit, and
a clean test after it. The own check ran the full fault sweep on the same
netlist.

.. code-block:: text

   SIGNOFF FAIL clover_pva (not signed off): 29 passed; failed: mutants, record;
   not applicable: frozen, levels, faults


The own checks of r10 passed with r09's figures: scan shift, four-state
reset, the memory fault sweep on the final netlist (44 faulty and 44 clean
memory tests from each of four start states), power ratios (12.12 %,
1.17 % and 32.77 %), IR drop, clock report and hand-off timing (7 passed, 0 failed).


The kit's extra DRC rules run once, apart from the main sign-off
(``signoff run signoff/clover_pva_drc_extra.toml --only drc``), on r09's
GDS, whose layout is r10's. The main rules passed in that run (front end,
back end and wells). The extra deck alone had run for over 80 minutes of
one core, on a machine shared with the release runs, and had not ended
when this record was written, so the extra rules are unchecked on this
layout. They last passed on r05.

GDS and SPEF of the release layout, md5:

.. code-block:: text

   d8d39ca51fa97417de180880bb94604f  6_final.gds (clover_pva.gds)
   0df4a1cd78757e72c29c147f15bcb4e8  6_final.def
   e0d3e83b72259da0072493fc3d952229  6_final.v (clover_pva.v)
   03d52c048b4cc8945d5f15830300725e  6_final.slow.spef
   58e07a392a611e15766d97534ebc8e29  6_final.typ.spef
   63a28c17146ae81e5f316e4c5d942762  6_final.fast.spef

What failed or went unchecked
-----------------------------

- Mutants, 25 of 30 over all modules, listed in signoff/pending.
- The kit's extra DRC rules did not finish on this layout (see the
  release section).
- The GDS is not reproducible to the byte, because the writer stamps the
  time into its header.
