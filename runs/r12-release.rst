r12: release 1.1, an ECO on the layout of release 1.0
======================================================

Run r12 is the release run of commit 4720901. Release 1.1 adds the MODE
register with its pass-through setting, the fix of the settings
handshake across a fabric reset that the change's review found (case 36
of the review table), the revision field of ID on sixteen tie cells, and
29 clusters of spare cells. It was made as an ECO on the routed database
of release 1.0, so that the placement, the clock trees and the closed
timing of r11 stay as they were.

The build ran from a clean checkout beside the locked limits, with an
empty build folder and an empty home folder, by ``make signoff
SIGNOFF_FLAGS=--record``. That rebuilt release 1.0's layout from commit
a37aebb with its own flow (its DEF equal to r11's to the byte, md5
``0df4a1cd``), synthesized the 1.1 RTL, checked the netlist edits of
flow/eco/ against a fresh copy from both synthesized netlists, ran the
ECO stages to GDS and the hand-off views, the whole sign-off and the own
checks. Then ``signoff run signoff/clover_pva.toml -j 6 --release`` ran on
that layout from the same checkout.

The ECO
-------

The netlist edits compare every endpoint's fan-in cone in the two
synthesized netlists. Synthesis rebuilt 2,407 of 24,978 cones in another
form, although their function did not change, so look-alike cones are
proved equal before an edit is written. Of the endpoints, 37 changed in
function and 33 are new:

==============================================  =====================================
endpoints                                       why
==============================================  =====================================
``read_low[7:0]``                               the revision bits, MODE and
                                                SETTINGS_BUSY on bit 0
``request``, ``write_waiting``,                 the MODE write and the four-edge
``transfer_has_write``, the enables of the      hold after a fabric reset
transfer gate, the code gate and the fabric
root
``transfer_code[12:0]`` reset pins              the transfer register has no reset
``u_acknowledge_sync.first_stage``              resets to 1
``hold_field``, ``pending_data``,               the flags of a pass-through frame
``slot_flagged[3:0]``                           stored as 0
ten new registers, ``u_pass_gate``, sixteen     MODE, the handshake fix, the frame's
tie cells                                       mode copy, the revision
==============================================  =====================================

The edits add 128 cells (10 scan flops, one clock gate, 16 tie cells and
101 gates), reuse 50 gates of release 1.0 (32 of them found by the
prover), and remove 60 gates that fed only replaced cones. The new flops
are stitched into the chain of their clock domain: eight into chain 7
(``hclk``) and two into chains 1 and 2 (``clk``). The spare stage then adds
348 cells, the placement stage places the 128 with every other cell
locked, the router routes the 356 touched nets again, and the repair stage
adds one buffer.

================================  ===============  ===============
frozen check (r12 against r11)    figure           except names
================================  ===============  ===============
cells added                       477              the 10 new
                                                   registers, the
                                                   new clock gate
                                                   and the 29 spare
                                                   flops (clock
                                                   tree sinks)
cells removed                     60               each, with the
                                                   cone it fed
cells resized                     0
cells moved                       0
nets rerouted                     787
pins, outline, placement, clock   0 changes
tree
================================  ===============  ===============

The router counts 356 nets as its own, and the frozen check 787, because
the router also moves parts of neighbouring wires to make way.

The worst paths before and after, from scripts/path_summary on the
sign-off folders of r11 and r12:

===================  ====================================  ====================================
check                r11 (release 1.0)                     r12 (release 1.1)
===================  ====================================  ====================================
func setup, slow     +0.926 ns, ``passes[2].label[0]`` to  +0.879 ns, the same path
                     ``u_output.out_vector[0]``
func hold, fast      +0.105 ns, ``in_vec_data[7]`` to      +0.105 ns, ``u_label_map.rdata[3]``
                     ``vector_data[7]``                    to ``pending_data[0]`` (scan in)
shift setup, slow    +1.903 ns, ``rst_n`` recovery         +1.891 ns, the same path
clock skew, ``clk``  0.270 ns                              0.522 ns
===================  ====================================  ====================================

The worst setup path is not touched by the ECO. It lost 0.047 ns because
its long net, driven by ``_4164_``, gained 1.8 % of capacitance (194.1 to
197.6 fF) from rerouted wires beside it. The
clock skew grew because the new register ``frame_pass_through`` sits
behind its own clock gate on a leaf of the map root, at 1.940 ns against
2.184 ns for the earliest register of r11. No check binds the skew: the
registers at ports stay within 0.117 ns of the mean arrival (port skew),
and every hold check of the register passes.

The release run r12
-------------------

``make signoff SIGNOFF_FLAGS=--record``, clean checkout of 4720901:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  bench        16 of 16 items passed, 111 s
   PASS  equiv        6 of 6 items passed, 172 s
   PASS  frozen       5 of 5 items passed, 270 s
   PASS  rtl          6 of 6 items passed, 387 s
   PASS  gatesim      24 of 24 items passed, 638 s
   PASS  lvs          13 of 13 items passed, 1302 s
   PASS  drc          3 of 3 items passed, 1387 s
   PASS  mutants      2 of 2 items passed, 1511 s
   PASS  faults       4 of 4 items passed, 937 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS clover_pva: 32 passed; not applicable: levels, record
   8 passed, 0 failed

runs/r12-signoff.txt holds the report's lines. The last line is the own
checks' count: scan shift, four-state reset, the memory fault sweep on
the final netlist, power ratios, IR drop, clock report, hand-off timing
and the revision tie check all passed. The build took 3,706 s, with CI
and the extra DRC rules running beside it.

``signoff run signoff/clover_pva.toml -j 6 --release`` from the same
checkout on the same build:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 332 s
           note: placement: frozen.except allows 60 changes
           note: clock_tree: frozen.except allows 40 changes
   PASS  drc          3 of 3 items passed, 1447 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1578 s
   PASS  faults       4 of 4 items passed, 927 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS clover_pva: 33 passed; not applicable: levels

Release 1.1 is signed off: the release bars allow nothing open, and every
check passed, the frozen check against release 1.0 among them. The record
check compared the run's figures with the runs/signoff.csv that the first
run wrote. The release run took 2,511 s.

The ``--release`` run was repeated on the same build from a checkout of
5b35017, the commit that adds these records and changes no design, bench,
constraint or flow file. It gave the same verdict in 2,391 s:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  faults       4 of 4 items passed, 934 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS clover_pva: 33 passed; not applicable: levels

Figures of r12
--------------

Power ratios from the own checks, typical corner, extracted wires, on the
weighted 1080p frame of the specification (Power measurement):

.. code-block:: text

   target                            of workload   limit  verdict
   idle standard-cell power               12.21%      16%  PASS
   idle SRAM power                         1.17%*     10%  PASS
   quarter-load block power               32.83%*     40%  PASS
   pass-through standard-cell power       12.35%      16%  PASS
   pass-through SRAM power                 1.20%*     10%  PASS
   1.25 x workload  VDD  1.142 mV  0.095 %  21 um north of u_cost_mem
   1.25 x workload  VSS  1.148 mV  0.096 %  59 um east of u_cost_mem

The starred figures rest on the kit's SRAM timing model, which gives one
energy per access. A pass-through frame of the full load's traffic draws
1.87 mW, against 1.85 mW for the idle run's frame.

The mutant check drew 30 mutants over all modules and 20 in control
logic from the 1.1 RTL and caught 28 and 17. Of the five survivors, three
are the power-only mutants of r11, which the project's own bench with its
bound clock-gate checks now catches, and which the sign-off's fault check
plants (``faults``, 4 of 4, the fourth being r11's survivor that this draw
set aside). Two are registers without reset whose stale value no reader
takes. tb/README.rst gives the argument for each.

CI's test command, ``make test``, passed on a clean clone of 4720901 with
an empty home folder: 9 passed, 0 failed, in 624 s.

The kit's extra DRC rules
-------------------------

``signoff run signoff/clover_pva_drc_extra.toml --only drc -j 2`` ran the
main and the extra rules on the GDS of a second build of 4720901, whose
DEF, netlist and parasitics are r12's to the byte (DEF md5 ``d2893502``)
and whose GDS differs from r12's only in the time stamps of its library
and structure headers (634 BGNLIB and BGNSTR records of 6,850,467): 862
rules, 0 markers, in 8,365 s beside the other runs (the main configuration runs
1,447).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8365 s
   SIGNOFF PARTIAL clover_pva (not signed off): 1 passed; not run: (every other check)

Checksums of the release layout, md5 (the hand-off folder's copies are
equal):

.. code-block:: text

   6676caad90eb4271beb2cf3a027cc974  9_final.gds (clover_pva.gds)
   d28935023c7eb0b399c48f186e48d66a  9_final.def
   7e114e247ea56fe1ac7c5abcbe66dd0a  9_final.v (clover_pva.v)
   2a094afa0ca50de91b2bfae33f24829e  9_final.slow.spef
   93901bab6567c878fcc078e77cab186f  9_final.typ.spef
   4459d3099b8c3b5863a228d51395899a  9_final.fast.spef

A second build of the same commit in the working folder gave the same
DEF, netlist and parasitics. Its GDS differs only in the time stamps of
the BGNLIB and BGNSTR records.

What failed or went unchecked
-----------------------------

- Five mutants survive within both bars. Three are caught only by the
  project's own bench, because the sign-off's bench may not look inside
  the design.
- The sign-off's bench runs took 42 s together in r12 and 54 s in its
  release run, on a machine shared with other runs, against its advice of
  40 s.
- The revision tie cells stand up to 53 um from their read registers and
  up to 21 um from their partners, not side by side: the rows around the
  read registers are about three quarters full and the macro halos are
  blocked, and the ECO moves no cell of release 1.0.
- The extra DRC rules ran on the GDS of the second build, not on r12's
  file, whose DEF is equal to the byte.
- The GDS is not reproducible to the byte, because the writer stamps the
  time into its headers.
- The minor items of r11 stand: the four-state simulator's warning on two
  sequencer signals used ahead of their declaration, and the luma
  enable's unreached term.
