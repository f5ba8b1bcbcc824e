r11: the short fabric reset, and release 1.0
============================================

Run r11 is the release run of commit a37aebb. That commit changes only the
testbench, the specification's text on ``hresetn`` and the pending list;
the RTL, constraints and flow are those of r10. It was built from a clean
checkout beside the locked limits, with an empty build folder, by ``make
signoff SIGNOFF_FLAGS=--record``, which ran the flow to GDS and the
hand-off views, the whole sign-off and the project's own checks. Then
``signoff run signoff/clover_pva.toml -j 6 --release`` ran on that layout
from the same checkout. The build gave the DEF, netlist and parasitics of
r09 and r10 to the byte; its GDS differs from r09's only in the time
stamps of the library and structure headers (BGNLIB and BGNSTR records;
every other one of the 6,799,970 records is equal).

Cause and fix
-------------

On r10 the mutant check caught 25 of 30 over all modules, one short of
its bar. One survivor was the fabric's error request synchronizer with
its output left out of ``hresetn`` (``u_ahb_regs.u_error_request_sync.q``
never reset). Every fabric reset of the bench lasted several ``hclk``
edges, and the synchronizer's first stage, which keeps its reset, then
cleared the second one, so no run saw the difference.

The specification (Clocking and resets) now says that ``hresetn`` acts
without a clock edge, and which error events a fabric reset drops: one
that the fabric has already acknowledged, and that the core has withdrawn
by the release, does not set its bit again. The ``fabric_reset`` run
tests that in each of its first two frames. It reads ERROR back to back
until the extra vector's bit is set. The core drops its request at the
third ``clk`` edge after the fabric's acknowledge, so between the third
and fourth ``hclk`` edges after that read only the synchronizer's second
stage still holds the request. The run pulses ``hresetn`` there, between
two edges, and then ERROR must read clear, at once and ten cycles later.
The run failed on an RTL copy whose synchronizer keeps its output through
reset (ERROR read 0x2 in the first read after the pulse), and passes on
the design.

============================  ===========  ===========  =====
mutants caught                r10          r11          bar
============================  ===========  ===========  =====
all modules                   25 of 30     26 of 30     26
control logic                 17 of 20     17 of 20     14
============================  ===========  ===========  =====

The draw is the same in both runs: the RTL did not change. The pending
row for mutants left signoff/pending, which is now empty and removed.
tb/README.rst lists the seven survivors that remain and why no port-level
run sees them.

The release run r11
-------------------

``make signoff SIGNOFF_FLAGS=--record``, clean checkout of a37aebb with an
empty build folder, lock check included:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 93 s
   PASS  mutants      2 of 2 items passed, 1467 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS clover_pva: 30 passed; not applicable: frozen, levels, faults, record
   7 passed, 0 failed

The 15 figures that record wrote are equal to r10's, so runs/signoff.csv
did not change. runs/r11-signoff.txt holds the report's lines. The last
line above is the own checks' count: scan shift, four-state reset, the
memory fault sweep on the final netlist, power ratios, IR drop, clock
report and hand-off timing all passed, with r10's figures.

``signoff run signoff/clover_pva.toml -j 6 --release`` from the same
checkout on the same build:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1246 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1380 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS clover_pva: 31 passed; not applicable: frozen, levels, faults

Release 1.0 is signed off: the release bars allow nothing open, and every
check passed. The record check compared the run's figures with the
committed runs/signoff.csv.

The ``--release`` run was repeated on the same build from a checkout of
df6229d, the commit that adds these records and changes no design, bench,
constraint or flow file. It gave the same verdict:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1498 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS clover_pva: 31 passed; not applicable: frozen, levels, faults

CI's test command, ``make test``, passed on a clean clone of df6229d with
an empty home folder: 7 passed, 0 failed, in 7 minutes 19 seconds.

Figures of r11
--------------

Worst paths, from scripts/path_summary on the sign-off's folder:

.. code-block:: text

   func setup at slow_1p08V_125C: slack +0.926 ns (clk)
       from u_smoother.passes[2].u_pass.label[0]$_DFF_PP0_
       to   u_smoother.u_output.out_vector[0]$_DFF_PP0_
       launch clock at 2.429 ns, data arrives at 10.503 ns (10 stages, 8.074 ns)
       capture clock at 12.230 ns
   func hold at fast_1p32V_m40C: slack +0.105 ns (clk)
       from in_vec_data[7]
       to   u_vector_store.vector_data[7]$_DFF_PP0_
       launch clock at 0.904 ns, data arrives at 1.077 ns (5 stages, 0.173 ns)
       capture clock at 1.014 ns
   shift setup at slow_1p08V_125C: slack +1.903 ns (path delay)
       from rst_n
       to   u_sequencer.centre_word[49]$_DFFE_PP0P_
   shift hold at fast_1p32V_m40C: slack +0.105 ns (clk), the func path above
   utilization 53.4 %
   placed cells 34458
   die area 6499326 um2
   clock latency 2.335 ns (slow corner)
   clock skew 0.270 ns
   clock slew 116 ps

Power ratios and IR drop from the own checks, typical corner, extracted
wires, on the weighted 1080p frame of the specification (Power
measurement):

.. code-block:: text

   target                        of workload   limit  verdict
   idle standard-cell power           12.12%      16%  PASS
   idle SRAM power                     1.17%*     10%  PASS
   quarter-load block power           32.77%*     40%  PASS
   1.25 x workload  VDD  1.141 mV  0.095 %  21 um north of u_cost_mem
   1.25 x workload  VSS  1.148 mV  0.096 %  29 um east of u_cost_mem

The starred figures rest on the kit's SRAM timing model, which gives one
energy per access.

Hand-off timing, the hand-off netlist with the views alone in a fresh
session per corner, against the sign-off: func slow setup +0.883 ns
(+0.926), func fast hold +0.110 ns (+0.105).

The kit's extra DRC rules
-------------------------

``signoff run signoff/clover_pva_drc_extra.toml --only drc`` ran the main
and the extra rules on r09's GDS, whose geometry is r11's (see above):
862 rules, 0 markers, in 3,285 s (the main configuration runs 590).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3285 s
   SIGNOFF PARTIAL clover_pva (not signed off): 1 passed; not run: (every other check)

Checksums of the release layout, md5 (the hand-off folder's copies are
equal):

.. code-block:: text

   839646da83441e2f65f53e2b6dbc74d3  6_final.gds (clover_pva.gds)
   0df4a1cd78757e72c29c147f15bcb4e8  6_final.def
   e0d3e83b72259da0072493fc3d952229  6_final.v (clover_pva.v)
   03d52c048b4cc8945d5f15830300725e  6_final.slow.spef
   58e07a392a611e15766d97534ebc8e29  6_final.typ.spef
   63a28c17146ae81e5f316e4c5d942762  6_final.fast.spef

What failed or went unchecked
-----------------------------

- Seven mutants survive (four over all modules, three in control logic),
  within both bars; tb/README.rst gives each and why no port sees it.
- The extra DRC rules ran on r09's GDS, not on r11's file, whose
  geometry is equal record for record.
- The GDS is not reproducible to the byte, because the writer stamps the
  time into its headers.
- The sign-off's bench runs took 43 s together in r11 (40 s in a sign-off
  run of the function checks alone on the same commit), against its advice of 40 s.
- The minor items of r10 stand: the four-state simulator's warning on two
  sequencer signals used ahead of their declaration, the timing views'
  clock insertion delays below the clock report's arrivals, and the
  luma enable's unreached term.
