r13: release 1.2, a metal-only change on the layout of release 1.1
=================================================================

Run r13 is the release run of commit 9a84da3. Release 1.2 adds STATUS
bit 4 (PASS_THROUGH_ACTIVE), the mode of the frame that the core started
last, carried to ``hclk`` through a two-stage synchronizer; sets the
revision to 3; and hangs the clock gate of that frame-mode register on a
later leaf of its tree. It was made the way a change after the base masks
is made: on the routed database of release 1.1, with every cell of 1.1,
fill and taps included, keeping its master and place, and only wires and
vias changed.

The build ran from a clean checkout beside the locked limits, with an
empty build folder and an empty home folder, by ``make signoff
SIGNOFF_FLAGS=--record``. ``make base`` unpacked release 1.1 (commit
4720901) and ran its own ``make layout``, which unpacked and built release
1.0 (commit a37aebb) in turn and then ran the ECO stages of 1.1. Both
rebuilt layouts equal their release records to the byte: release 1.0's
DEF md5 ``0df4a1cd`` (r11) and release 1.1's ``d2893502`` (r12). The
metal-only stages then ran to GDS and the hand-off views, followed by the
whole sign-off and the own checks. ``signoff run signoff/clover_pva.toml
-j 6 --release`` ran on that layout afterwards.

The metal change
----------------

The edits are the three files of flow/metal/, applied by
flow/metal_patch.tcl to release 1.1's ``9_final``. Each moves pins from
one net to another; no cell is added, removed, resized or moved, which
the stage checks for every cell's master, place and orientation.

==============================  =============================================
edit                            pins moved
==============================  =============================================
revision 3                      ``u_ahb_regs.eco_gate_24/A2``, the read of
                                revision bit 0, from the tie-low cell of the
                                bit's pair to its tie-high cell
synchronizer, first stage       ``spare_c15_sdfrbpq_1_0``: D from
                                ``u_vector_store.frame_pass_through``, CLK
                                from ``clknet_leaf_4_hclk`` (85 um), RESET_B
                                from ``net1668`` (85 um), SCE from
                                ``scan_en``'s ``net1055``
synchronizer, second stage      ``spare_c18_sdfrbpq_1_0``: D from the first
                                stage, CLK from ``clknet_leaf_4_hclk``
                                (126 um), RESET_B from ``net10313`` (38 um),
                                SCE from ``net10530``
scan chain 7                    both flops between
                                ``u_ahb_regs.transfer_code[12]`` and
                                ``u_ahb_regs.u_status_sync.first_stage[6]``,
                                the link with the shortest detour (86 um)
read path                       ``spare_c18_mux2_1_0`` between bit 4's old
                                next state (A0) and the second stage (A1),
                                selected by ``u_ahb_regs._043_``, the decode
                                of address word 4; its output drives
                                ``u_ahb_regs.read_low[4]/D``
clock gate                      ``u_vector_store.u_pass_gate.u_cell/CLK``
                                from ``clknet_leaf_3__2309_`` to
                                ``clknet_leaf_13__2309_``
==============================  =============================================

Each clock leaf and reset net is the nearest of its tree with room under
the cells' fanout limit of eight, found by query; the leaf now carries
seven loads. The select net ``u_ahb_regs._043_`` is named in the edit
file as it stands in release 1.1's netlist, the decode of address word 4
that feeds the read register. An earlier version of this record said it
was found by proving each net of the read registers' cones against the
decode of ``ahb_haddr[11:2]`` equal to 4. No committed script makes such
a proof, and no file of the run keeps one, so that sentence is withdrawn.
What shows the choice right is the equivalence of the final netlist with
the 1.2 RTL (``make equivalence-metal-final`` and sign-off's ``equiv``),
which passed, and the testbench's reads of every word address with the
bit set, which ran on the RTL and through sign-off's gate-level
simulation on the netlist. From release 1.3 the integration notes find a
spare's nets by a committed query instead of by synthesized names.
Of the 20 nets that the edits touch, 17 are routed again, globally and in
detail between Metal1 and Metal5, with antennas cured by metal bridges
alone. Three nets keep only their driver and lose their wires: the
tie-low outputs that fed bit 0 and the two flops' pins. The router left
no violation and no antenna fault.

================================  ===============  ==============================
frozen check (r13 against r12)    figure           except names
================================  ===============  ==============================
cells added                       1
cells removed                     0
cells resized                     0
cells moved                       0
nets rerouted                     33
base layers, pins, pin order,     0 changes
outline, placement
clock tree                        0 changes        the two spare flops and the
                                                   clock gate, whose clock pins
                                                   move
================================  ===============  ==============================

The frozen check counts a cell by its connections, so it lists the
tie-high cell of revision bit 0 as added: release 1.1 left it without a
net, and its output now drives the bit. Its master and place are those of
release 1.1, like every cell's. The placement and base-layer items pass,
and both DEFs hold the same 214,333 cells (the patch stage compares each
cell's master, place and orientation). A first build that deleted the
nets which the edits emptied counted three cells as removed for the same
reason; the nets now keep their drivers. The router counts 17 nets as its
own and the frozen check 33, because the router also moves parts of
neighbouring wires to make way.

Worst paths, clock skew and insertion delay
-------------------------------------------

The worst paths before and after, from scripts/path_summary on the
sign-off folders of r12 and r13:

===================  ====================================  ====================================
check                r12 (release 1.1)                     r13 (release 1.2)
===================  ====================================  ====================================
func setup, slow     +0.879 ns, ``passes[2].label[0]`` to  +0.879 ns, the same path
                     ``u_output.out_vector[0]``
func hold, fast      +0.105 ns, ``u_label_map.rdata[3]``   +0.105 ns, ``in_vec_data[7]`` to
                     to ``pending_data[0]`` (scan in)      ``vector_data[7]``
shift setup, slow    +1.891 ns, ``rst_n`` recovery         +1.892 ns, the same path
===================  ====================================  ====================================

The paths through the pins that the change connected, from
scripts/metal_paths.tcl on each release's hand-off netlist, parasitics
and functional constraints:

====================================  ==================  ==================
path                                  r12 (slow / fast)   r13 (slow / fast)
====================================  ==================  ==================
into ``frame_pass_through``, hold     +1.846 / +0.584     +1.587 / +0.481
from ``frame_pass_through``, setup    +3.152 / +7.533     +2.696 / +7.364
from ``frame_pass_through``, hold     +0.866 / +0.249     +1.250 / +0.401
into ``read_low[4]``, setup           +6.520 / +8.533     +6.267 / +8.430
into ``read_low[4]``, hold            +0.923 / +0.329     +0.780 / +0.287
crossing into the first stage, setup  none                +8.039 / +9.283
                                                          (10 ns bound)
first to second stage, hold           none                +0.738 / +0.249
scan path into the first stage, hold  none                +0.573 / +0.176
====================================  ==================  ==================

The crossing's hold is not timed, as for every crossing between the
clocks. The second stage arrives at the read register's data pin with
0.780 ns of hold at the slow corner and 0.287 ns at the fast.

The clock gate's move brings the pass-through register from 2.055 to
2.314 ns (slow corner), the earliest register arrival of release 1.0, and
the views' min arc back to release 1.0's. The registers that it exchanges
data with arrive 0.14 to 0.21 ns later still (``hold_field[13]`` 2.458,
``slot_flagged[3]`` 2.519, ``held_code[13]`` 2.526 ns). The map root's
leaves near the gate arrive at 1.87 ns (the old one), 2.01 and 2.15 ns
(the new one), and those that match the partners lie 430 um and more to
the east, so the nearest later leaf is the limit. The register skew at
the slow corner is 3 ps over release 1.0's because the latest register
(``vector_data[2]``, 2.604 against 2.601 ns) moved with the routes of
release 1.1. The two synchronizer flops hang on an ungated ``hclk`` leaf
at 1.234 ns with a 69 ps edge, inside the fabric's range.

==========================  ===============  ===============  ===============
figure                      r11 (1.0)        r12 (1.1)        r13 (1.2)
==========================  ===============  ===============  ===============
sign-off clock skew         0.270 ns         0.522 ns         0.281 ns
register skew, slow         0.287 ns         0.549 ns         0.290 ns
(clock report)              (2.314 to        (2.055 to        (2.314 to
                            2.601)           2.604)           2.604)
register skew, fast         0.241 ns         0.299 ns         0.244 ns
(clock report)              (0.888 to        (0.834 to        (0.889 to
                            1.129)           1.133)           1.133)
``clk`` view arcs, slow     1.977 to 2.339   1.818 to 2.341   1.978 to 2.341
``clk`` view arcs, typical  1.243 to 1.511   1.145 to 1.517   1.244 to 1.517
``clk`` view arcs, fast     0.803 to 1.032   0.752 to 1.036   0.804 to 1.036
``hclk`` view arcs, slow    0.973 to 1.081   0.978 to 1.108   0.978 to 1.108
``hclk`` view arcs, typical 0.612 to 0.667   0.615 to 0.683   0.615 to 0.683
``hclk`` view arcs, fast    0.392 to 0.428   0.392 to 0.436   0.392 to 0.435
==========================  ===============  ===============  ===============

The view arcs are the min and max clock tree paths of each release's
timing views, read at the port edges of an ``sg13g2_buf_2`` driver (214,
126 and 73 ps for ``clk``, 212, 129 and 77 ps for ``hclk``) by
``scripts/insertion_delay --compare`` on r13's build, where ``make base``
rebuilt the views of releases 1.0 and 1.1. The clock report's figures are
late arrivals with the port driver and the 5 % derate; for r11 and r12
they come from the same script on the rebuilt layouts.

The review of the change
------------------------

The change was reviewed on the requirements, the specification and the
change alone before its RTL was written (cases 46 to 55 of the review
table). Two findings changed the layout: the synchronizer's flops, first
planned off the scan chains, were stitched into chain 7 so that scan stays
full, and the clock leaf and reset nets are chosen by query and reported.
The others changed the interface (the status lag as one rule for the
simulator and one for silicon, the first two reads after a fabric reset,
the transfer that carries a MODE write after a fabric reset, what firmware
can conclude from the bit) and the bench (every STATUS read checked
against the core's frame mode, both reads after a fabric reset, and every
other word address read with the bit set).

The release run r13
-------------------

``make signoff SIGNOFF_FLAGS=--record``, clean checkout of 9a84da3 (the
whole build took 3,240 s):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  bench        16 of 16 items passed, 229 s
   PASS  equiv        6 of 6 items passed, 198 s
   PASS  rtl          6 of 6 items passed, 248 s
   PASS  frozen       7 of 7 items passed, 290 s
   PASS  crossings    8 of 8 items passed, 123 s
   PASS  gatesim      24 of 24 items passed, 840 s
   PASS  lvs          13 of 13 items passed, 1334 s
   PASS  drc          3 of 3 items passed, 1460 s
   PASS  mutants      2 of 2 items passed, 1548 s
   PASS  faults       4 of 4 items passed, 878 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS clover_pva: 32 passed; not applicable: levels, record
   6 passed, 2 failed

runs/r13-signoff.txt holds the report's lines. The last line is the own
checks' count in that pass: scan shift (chain 7 with 98 flops),
four-state reset, the memory fault sweep on the final netlist, the clock
report, hand-off timing and the revision tie check passed; the power
ratios and the IR drop failed in their harness, and passed once it was
fixed, as given under Figures. CI's ``make test`` passed on a clean clone of
9a84da3 with an empty home folder: 8 passed, 0 failed, in 823 s.

``signoff run signoff/clover_pva.toml -j 6 --release`` on the same build,
from a checkout of 7e5e403, the commit that adds the renewed
runs/signoff.csv and changes nothing else, in 2,548 s:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 302 s
   PASS  drc          3 of 3 items passed, 1522 s
   PASS  mutants      2 of 2 items passed, 1634 s
   PASS  faults       4 of 4 items passed, 907 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS clover_pva: 33 passed; not applicable: levels

Release 1.2 is signed off by the sign-off command: the release bars allow
nothing open, and every check passed, the frozen check against release
1.1 among them.

Figures of r13
--------------

The sign-off's figures against r12: setup +0.879 ns (the same), hold
+0.105 ns (the same), workload power 16.23 mW (16.22), 34,883 placed
cells (the same), 24,154 synthesized cells (24,175), mutants 26 of 30 and
17 of 20 with one more proved equivalent (28 and 17), coverage 99.45 % of lines and 97.59 % of branches.
The sign-off's power and IR checks passed.

The project's own power check failed in the first pass of the own
checks, and the IR drop check, which takes its figures, with it. The
check's gate-level runs start from random register values in a build
with activity tracing, and all four read STATUS bit 4 as 1 in their first
reads after the resets. The cell models, read from Liberty, clear a
register on the edge of its clear, and a clear held low from time zero
has none. The frame-mode copy, whose clock gate stays closed until the
first frame start, therefore kept its random start; silicon clears it by
level. The same netlist and bench passed every run in the sign-off's
gatesim, and the ``pass_through`` run from three random starts and all
ones in the netlist bench, which has no tracing. The simulator's
initial-edge option made three runs pass but fired the bench's first
``hclk`` rise at time zero, so its edge count after a fabric reset ran one
edge ahead. Commit 3b89e1c instead wakes every register with an
asynchronous clear or preset once, 1 ps into a run, where a held clear
takes effect. ``make power-ratios ir-drop`` and then ``make own-checks``
ran again on r13's build from that commit: 8 of 8 passed.

Power ratios of r13, typical corner, extracted wires, on the weighted
1080p frame of the specification (Power measurement):

.. code-block:: text

   target                            of workload   limit  verdict
   idle standard-cell power               12.25%      16%  PASS
   idle SRAM power                         1.17%*     10%  PASS
   quarter-load block power               32.86%*     40%  PASS
   pass-through standard-cell power       12.37%      16%  PASS
   pass-through SRAM power                 1.20%*     10%  PASS
   1.25 x workload  VDD  1.142 mV  0.095 %  21 um north of u_cost_mem
   1.25 x workload  VSS  1.148 mV  0.096 %  59 um east of u_cost_mem

The starred figures rest on the kit's SRAM timing model, which gives one
energy per access. The full load is 21.38 mW (r12: 21.37).

Checksums of the release layout
-------------------------------

md5 of the release layout (the hand-off folder's copies are equal):

.. code-block:: text

   e7a8bc929a12444840b9fee2721bb454  11_final.gds (clover_pva.gds)
   9a28cf11201b588634885c6abfbc612a  11_final.def
   4e415d67e6804f74d7b45193fc620cf0  11_final.v (clover_pva.v)
   601a45b35c2cd2e6a0942de36d05a485  11_final.slow.spef
   2a172f263586e16d5e660056613b0c64  11_final.typ.spef
   e53035a5ba6644f767cf7e979e837b33  11_final.fast.spef

The GDS is now written with fixed time stamps. A second build of the same
layout in the working folder, seeded with r12's build of release 1.1,
gave the same GDS, DEF and netlist to the byte, and so did a third, from
a clone with an empty build folder, of the layout before the emptied nets
were kept. The kit's extra DRC rules ran on the working folder's GDS,
equal to r13's: 862 rules, 0 markers, in 7,871 s
(``signoff run signoff/clover_pva_drc_extra.toml --only drc -j 2``).

What failed or went unchecked
-----------------------------

- A first clean run of 5cae8dd stopped in the sign-off's size, equiv and
  gatesim checks: the metal-only layout no longer reads the synthesized
  netlist, so ``make signoff`` left it unbuilt. 9a84da3 builds it, and r13
  is the run of that commit. An earlier run was stopped when the frozen
  check's count of removed cells led to keeping the emptied nets.

- The project's own power-ratio and IR drop checks failed in the first
  pass of the own checks, in their harness, and passed on the same build
  after the fix of 3b89e1c (see Figures).
- The frozen check counts one cell as added (the tie-high cell of
  revision bit 0, newly connected), although no cell was added.
- The pass-through register still arrives 0.14 to 0.21 ns before the
  registers that it exchanges data with, because no later leaf of its
  root lies near its gate.
- Mutants 26 of 30 over all modules, exactly the bar; the four
  survivors and the three in control logic are argued in tb/README.rst.
- The sign-off's bench runs took 42 s in r13 and 48 s in its release run,
  against its advice of 40 s.
- The revision tie cells stand as in release 1.1, up to 53 um from their
  read registers.
- The read multiplexer's select (``u_ahb_regs._043_``) is exercised on the
  final netlist only by the gate-level runs; the bench's sweep of unmapped
  addresses runs on the RTL and, through the sign-off's gatesim, on the
  netlist.
