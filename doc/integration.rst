Clover-PVA integration notes
============================

``clover_pva`` is a hard block of 3,705.6 x 1,753.92 um on IHP SG13G2,
with its own clock trees, power grid and scan chains. Your chip carries
two of them, one for each 1,024-column half of the 1,920-column picture.
The halves overlap by 128 columns (picture columns 896 to 1,023). Both
engines are the same block, built from the same views, and neither knows
which half it serves. These notes give what you need to place, supply,
time and test the two engines. The function, ports and registers are in
the Clover-PVA specification and the Clover-PVA interface.

Every figure below comes from the layout of release 1.2, run r13 (commit
``9a84da3``), and the views built from it, except the tap currents,
which are r12's on the same cells and grid. Release 1.2 is a metal-only
change on the routed layout of release 1.1 (run r12), which was itself an
ECO on the layout of release 1.0 (runs r10 and r11). Release 1.1 added the
MODE register's pass-through setting, a revision field in ID that a
metal-only change can set, and spare cells. Release 1.2 adds STATUS bit 4,
which shows the mode of the frame that the engine started last, sets the
revision to 3, and moves one clock gate to a later leaf of its tree, with
every cell of release 1.1 in its place and only wires and vias changed.
The pins, the outline and the grid are those of release 1.0, and so are
the clock trees but for the sinks that releases 1.1 and 1.2 hung on them.

Placing the engines
-------------------

Each engine takes the luma and block vectors of its own half on the west
edge and sends that half's vectors on the east edge. The AHB-Lite slave,
the clocks and the resets enter in a 150 um wide window at the middle of
the north edge. The test pins sit in the matching window of the south
edge. If you mirror an engine, the edges swap roles with it.

The abstract blocks Metal1 to TopMetal1 over the whole die, so your
wiring may cross an engine only on TopMetal2. Reach every signal pin from
outside the die edge. The GDS holds no metal fill, so the kit's density
rules are left to your fill.

An engine clamps every displaced pixel and every neighbour to its own
half (the specification, under Function). A vector near an engine's
inner edge can therefore differ from what one engine spanning the whole
picture would produce. You choose which engine's vectors the interpolator
takes in the 128 shared columns. The reference model computes an engine's
output from its half alone, so you can check any split against it.

Pins
----

Positions are pin centres in um from the die's lower-left corner, along
the edge (x on the north and south edges, y on the west and east edges).
Signal pins are 0.2 um wide and reach 0.72 um into the die. The LEF and
the DEF of r13 agree on all 169 signal pins.

======  =========  ====================================  ==================
edge    layer      ports                                 span (um)
======  =========  ====================================  ==================
west    Metal3     ``in_luma_next[7:0]``                 427.98 to 467.46
west    Metal3     ``in_vec_data[15:0]``                 881.58 to 904.26
west    Metal3     ``in_vec_flag``, ``in_vec_valid``,    1,010.10 to
                   ``in_vec_sol``, ``in_vec_sof``        1,105.02
west    Metal3     ``in_luma_valid``, ``in_luma_sof``,   1,173.06 to
                   ``in_luma_sol``                       1,179.78
west    Metal3     ``in_luma_prev[7:0]``                 1,276.38 to
                                                         1,309.98
east    Metal3     ``out_vector[12:0]``                  848.82 to 880.74
east    Metal3     ``out_sof``, ``out_sob``,             977.34 to
                   ``out_valid``                         1,003.38
east    Metal3     ``out_vector[15:13]``                 1,062.18 to
                                                         1,065.54
north   Metal2     ``rst_n``, ``hclk``, ``hresetn``,     1,788.00 to
                   ``clk``, all ``ahb_*``                1,916.64
south   Metal2     ``bist_done``, ``bist_fail``,         1,788.00 to
                   ``bist_start``, ``scan_en``,          1,916.64
                   ``test_mode``, ``scan_in[7:0]``,
                   ``scan_out[7:0]``
======  =========  ====================================  ==================

The exact place of each pin is in the LEF view.

Clocks and resets
-----------------

``clk`` (core, 100 MHz) and ``hclk`` (AHB-Lite fabric, 50 MHz) are
asynchronous to each other. Every path between them lies inside the
block, behind synchronizers and a request and acknowledge handshake, and
the hand-off constraints bound each at 10 ns. Your own constraints need
no path between the two clocks. In scan shift both clock ports take the
25 MHz tester clock.

The timing views give the clock tree's insertion delay from each clock
port as the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the
clock pin, and the shortest ``clk`` period as its ``minimum_period``
constraint. The max arc is the latest register and the min arc the
earliest clock pin. Like every delay arc of the views, they are not
derated and leave out the port's driver: your timer adds your tree's
arrival at the engine's pin and applies your on-chip variation derates to
them as to any cell. Read them at the edge that your tree gives at the
pin. With an ``sg13g2_buf_2`` at the port, whose rising edge is 214 ps at
the slow corner, 126 ps at the typical and 73 ps at the fast, they read
as below on the layout of r13. The port budgets count from the mean
register arrival, so balance the registers that exchange data with an
engine to its clock pin's arrival plus that mean.

======  ==============  ==========  ===============  ================
corner  ``clk``         ``clk``     ``hclk``         ``clk`` minimum
        insertion (ns)  mean (ns)   insertion (ns)   period (ns)
======  ==============  ==========  ===============  ================
slow    1.98 to 2.34    2.22        0.98 to 1.11     9.16
typ     1.24 to 1.52    1.40        0.62 to 0.68     5.41
fast    0.80 to 1.04    0.92        0.39 to 0.44     3.51
======  ==============  ==========  ===============  ================

The earliest ``clk`` pin is a clock pin of an SRAM (``u_line_next2``) at
the slow and typical corners and a fabric synchronizer's register at the
fast corner. Release 1.0's views, read at the same port edges, give
``clk`` arcs of 1.98 to 2.34 ns at the slow corner too. In release 1.1 the register that its ECO added behind a
clock gate of its own (``u_vector_store.frame_pass_through``) was 0.16 ns
earlier than any of them. Release 1.2 hangs that gate on a later leaf, and
the register now arrives with the earliest register of release 1.0. The
block's clock report gives other figures on the same layout, because it
reads the latest register's late arrival with the driver and the 5 %
derate (2.60 ns for ``clk`` at the slow corner). Sign-off's clock latency
is the register mean midway between early and late, with the driver
(2.34 ns). Neither is an insertion delay to balance to. The probe that
splits the figures is recorded in runs/probe-insertion-delay.rst, and
``scripts/insertion_delay`` repeats it on any layout and compares the
arcs of earlier releases' views.

The clock ports load your tree with 65 fF (``clk``) and 64 fF (``hclk``)
at the slow corner.

``rst_n`` resets the core. You may assert it at any time, without regard
to ``clk``, and you must hold it low for at least two ``clk`` cycles. The
block releases it through its own two-stage synchronizer. ``hresetn``
resets the fabric and must be released synchronously to ``hclk``, as
AHB-Lite requires. It acts without an ``hclk`` edge: a pulse between two
rising edges resets the fabric in full (the testbench applies one of
8 ns). Either reset may be asserted alone, and the interface
document gives the outcome of each. In test mode the core's synchronizer
is bypassed, so ``rst_n`` then reaches the core's registers directly and
must stay steady through shift.

Pass-through mode
-----------------

Set MODE bit 0 (PASS_THROUGH, register 0x01C) to turn per-pixel
assignment off for a run of frames without a reset. Every block of a
pass-through frame is treated as unflagged, so each pixel carries its
block vector, with the same order and output timing as any other frame,
and the engine draws about the power of a frame with nothing flagged
(see Power and IR results). The mode changes only between frames. It
applies from the first frame whose ``in_vec_sof`` the engine accepts
after it has taken the write, and a frame keeps its mode until its last
vector has left.

To change both engines on the same frame, write MODE in both in the
vertical blanking, before the vectors of the next frame's first rows
start, and poll SETTINGS_BUSY (STATUS bit 0) of each until it reads 0. A
frame whose ``in_vec_sof`` comes after that runs in the new mode. A frame
that started before the write ends runs in the old one, and for a frame
that starts in between either outcome is allowed. From release 1.2,
STATUS bit 4 (PASS_THROUGH_ACTIVE) tells you which: it gives the mode of
the frame that the engine started last, so read it after the next frame
start to see whether the write reached that frame. It crosses to
``hclk`` through a two-stage synchronizer, so it lags the frame start by
up to three ``hclk`` cycles in simulation and one more on silicon. The
interface document gives the exact edges and the bit's value around
both resets. Firmware that polls STATUS for an exact value must mask the
bits that it polls, since bit 4 may now be set. FRAME_HEIGHT and
PENALTY still take effect at the next ``in_luma_sof``, so a height or
penalty written together with MODE between a frame's ``in_vec_sof`` and
``in_luma_sof`` applies one frame earlier than the mode.

After ``hresetn`` MODE reads 0 and the engine returns to per-pixel
assignment from the first frame that starts after the fabric's reset
transfer. After ``rst_n`` the engine reloads MODE from the fabric, but a
frame whose ``in_vec_sof`` comes within about 20 ``clk`` cycles of the
release runs without pass-through. The interface document gives every
outcome.

Port budgets
------------

A budget is the time that your logic may take outside the block, counted
from the clock edge at the block's registers (their mean arrival, the
reference pin in the hand-off constraints). Every minimum delay is 0 ns.
Every input is timed with an ``sg13g2_buf_2`` driver and every output with
a 20 fF load.

======================================  =====  =============================
ports                                   clock  budget in the functional mode
======================================  =====  =============================
``in_*``                                clk    4.0 ns in
``out_*``                               clk    4.5 ns out
``ahb_*``, ``hresetn``                  hclk   10.0 ns in and out
``scan_in[6:0]``, ``scan_out[6:0]``,    clk    4.0 ns in and out
``bist_done``, ``bist_fail``
``scan_in[7]``, ``scan_out[7]``         hclk   8.0 ns in and out
``rst_n``, ``bist_start``               async  10 ns from the port, no hold
``test_mode``, ``scan_en``              none   constant in each mode
======================================  =====  =============================

In scan shift every clocked port has 16.0 ns in and out. Input
capacitances are in the timing views. At the slow corner a stream input
loads about 10 fF, an AHB write data bit up to 102 fF, and ``scan_en``,
which drives a buffer tree, 119 fF.

Power
-----

Each engine takes VDD and VSS at five TopMetal1 taps a rail, on the north
and south edges. A tap is 8 um wide and runs 60.48 um from the die edge
across the supply ring to the core. Land your TopMetal2 on all ten taps of
each engine.

=====  =====  ===============  ==================================
rail   edge   centre x (um)    current at full load (mA)
=====  =====  ===============  ==================================
VDD    north  649.92           3.10
VSS    north  1,263.40         4.15
VDD    north  1,844.88         3.05
VSS    north  2,458.36         5.06
VDD    north  3,039.84         3.55
VSS    south  665.92           2.65
VDD    south  1,247.40         3.51
VSS    south  1,860.88         2.69
VDD    south  2,442.36         4.42
VSS    south  3,055.84         3.07
=====  =====  ===============  ==================================

The tap currents come from the IR drop check on r12 at full load (the
testbench's ``workload`` run). The five taps of each rail add up to
17.62 mA, within 0.1 % of the rail's current (its power over the
supply). At 1.25 times full load each tap carries 1.25 times its figure.
The taps do not share the load evenly. The busiest carries 25 % of VDD
and 29 % of VSS, so size each landing for its own tap's current.

The rail totals of r13 are below. They are the power that the IR drop
check places on the grid, 0.9 % less than the block power under Power and
IR results, and like it they are estimates.

====================================  ===========  =============
load (typical corner, 1.20 V)         power (mW)   per rail (mA)
====================================  ===========  =============
full load (the testbench's workload)  21.2         17.7
1.25 times full load                  26.5         22.1
====================================  ===========  =============

Power and IR results
--------------------

The power check and the IR drop check measure the r13 layout with
extracted parasitics at the typical corner (1.20 V, 25 C). The testbench's
four power runs carry the same frames and vectors. The flags mark every
block (``workload``, full load), one block in four of each row
(``quarter``) or none (``idle``), and the ``pass_through`` run flags every
block but sets the pass-through mode. Every figure is taken over
the weighted 1080p frame of 1,080 active and 45 blanking line periods (see
Power measurement in the specification). SRAM and block figures are
estimates, because the kit's SRAM model gives one energy per access.

============  ===============  ==========  ========  =========
run (r13)     standard cells   clock tree  SRAM      block
              (mW)             (mW)        (mW)      (mW)
============  ===============  ==========  ========  =========
workload      14.491           3.462       6.890     21.381
quarter       6.098            1.746       0.927     7.025
idle          1.775            0.779       0.080     1.855
pass_through  1.793            0.780       0.083     1.875
============  ===============  ==========  ========  =========

The standard-cell figure includes the clock tree's buffers and gates, and
the block figure is the sum of the standard cells and the SRAMs. The
specification's targets are ratios to the ``workload`` run:

=============================  ===============  =============  ======
ratio (r13)                    of ``workload``  target         result
=============================  ===============  =============  ======
idle standard-cell power       12.25 %          at most 16 %   met
idle SRAM power                1.17 %           at most 10 %   met
quarter-load block power       32.86 %          at most 40 %   met
pass-through standard-cell     12.37 %          at most 16 %   met
power
pass-through SRAM power        1.20 %           at most 10 %   met
=============================  ===============  =============  ======

The IR drop check solves the static drop of each rail from ideal supplies
at the block's ten taps, with each run's power placed on its cells. A
static drop grows in proportion to the load, so the drop at 1.25 times
full load is the full-load solution scaled and lies at the same place.
Places are in um from the die's lower-left corner.

===============  ====  =========  ========  ==================  ==============
load (r13)       rail  drop (mV)  of the    worst place (x, y)  near
                                  supply
===============  ====  =========  ========  ==================  ==============
workload         VDD   0.914      0.076 %   2,343.6, 1,077.3    21 um north
                                                                of u_cost_mem
workload         VSS   0.918      0.076 %   2,783.3, 945.0      59 um east of
                                                                u_cost_mem
quarter          VDD   0.352      0.029 %   536.1, 911.4        26 um south
                                                                of u_label_map
quarter          VSS   0.379      0.032 %   1,244.6, 1,239.8    111 um north
                                                                of u_label_map
idle             VDD   0.174      0.014 %   1,368.5, 1,213.4    140 um south
                                                                of u_line_prev1
idle             VSS   0.216      0.018 %   1,244.6, 1,239.8    111 um north
                                                                of u_label_map
pass_through     VDD   0.176      0.015 %   1,231.7, 1,235.9    107 um north
                                                                of u_label_map
pass_through     VSS   0.217      0.018 %   1,244.6, 1,239.8    111 um north
                                                                of u_label_map
1.25 times       VDD   1.142      0.095 %   2,343.6, 1,077.3    21 um north
full load                                                       of u_cost_mem
1.25 times       VSS   1.148      0.096 %   2,783.3, 945.0      59 um east of
full load                                                       u_cost_mem
===============  ====  =========  ========  ==================  ==============

The chip's static IR drop limit is 2 % per rail at 1.25 times full load,
which is 24 mV at 1.20 V. The drops of the levels add, so the block's own
drop comes out of that limit. At 1.25 times full load the block takes
4.8 % of it on either rail. Your grid, from the pads to the taps, may therefore drop up to 22.8 mV on
either rail at 1.25 times the full load of both engines and the rest of
the chip.

Test
----

Each engine has eight scan chains. The seven core chains run on ``clk``
and the fabric chain on ``hclk``, so no chain crosses a clock domain and
no lockup latch is needed. Shift with ``test_mode`` and ``scan_en`` high.
During shift the block holds every memory enable low.

======  =====  ===========
chain   clock  flops (r13)
======  =====  ===========
0       clk    997
1, 2    clk    998 each
3 to 5  clk    997 each
6       clk    996
7       hclk   98
======  =====  ===========

The ECO of release 1.1 stitched its eight new fabric registers into chain
7 and its two new core registers into chains 1 and 2. Release 1.2
stitched the two spare flops of its synchronizer into chain 7, the
second stage straight after the first. The other 27 spare flops are on
no chain.

The order of every chain is written with each layout, and you need it
with the netlist for pattern generation. The hand-off constraints time
the functional mode and scan shift. Capture with ``test_mode`` high is not
a mode of its own in them, so time it yourself if your tester captures
faster than the shift clock.

The memory test runs March C- on all 11 SRAMs of an engine at once. Start
it with a write to the CONTROL register or a rising edge of
``bist_start``, with ``test_mode`` and ``scan_en`` low, because
``test_mode`` keeps the SRAMs' test port disabled. At one operation a
cycle it takes ten operations for each of 1,024 addresses, about 0.1 ms at
100 MHz. ``bist_done`` and ``bist_fail`` report the result, and the
BIST_FAIL register names each failing macro. You can wire both engines'
``bist_start`` pins together and read each engine's result pins
separately.

Revision and metal-only changes
-------------------------------

ID bits 7:0 hold the revision: 1 in release 1.0, 2 in release 1.1 and 3
in release 1.2, whose metal moved the reader of bit 0 from its tie-low
to its tie-high cell. Each
bit comes from a ``pva_tie`` wrapper, ``u_ahb_regs.revision_bit[i].u_tie``,
which holds a tie-high cell ``u_high`` and a tie-low cell ``u_low``. The
bit's net ``u_ahb_regs.revision[i]`` is wired to one of them, and the
other's output stays open. To give a new revision by a metal-only change,
move the net of each bit that changes from one cell's output to the
other's. Both cells of every bit are kept through synthesis, placement,
repair and fill, and each bit reaches the read register
``u_ahb_regs.read_low[i]`` through live gates (``make revision-ties``
checks both on a netlist). In the layout of releases 1.1 and 1.2 each tie cell stands
at most 53 um from its read register and 21 um from its partner, all
within a box of 60 x 60 um whose lower-left corner is at (1,830, 1,292) um.

The layout also carries 29 clusters of spare cells for metal-only fixes,
348 cells or 1 % of the design. Each cluster holds two ``sg13g2_nand2_1``,
two ``sg13g2_nor2_1``, an ``sg13g2_inv_1``, an ``sg13g2_inv_2``, an
``sg13g2_mux2_1``, an ``sg13g2_xor2_1``, an ``sg13g2_sdfrbpq_1`` scan flop
and three ``sg13g2_tielo`` cells, which hold every input of the cluster,
the flop's clock, reset and scan pins included, at 0. The cells are named
``spare_cNN_MASTER_K`` (for example ``spare_c07_nand2_1_1``) and are marked
do-not-touch. To use a spare, cut its inputs from the tie net and wire them
and its output in metal. The flop is on no clock tree and no scan chain,
so a fix that uses it must also connect its clock from a nearby leaf of
the tree, and stitch it into the scan chain of that clock to keep scan
full.

Release 1.2 uses three spares. The flops of clusters c15 and c18 are the
first and second stage of the STATUS bit 4 synchronizer, both clocked
from the ungated ``hclk`` leaf ``clknet_leaf_4_hclk``, reset from the
nearest ``hresetn`` nets and stitched into chain 7 ahead of
``u_ahb_regs.u_status_sync.first_stage[6]``. The multiplexer of c18
selects the synchronized bit into the next state of
``u_ahb_regs.read_low[4]`` when the address phase selects STATUS. The
tie-low cells that held the two flops' pins (``spare_c15_tielo_2`` and
``spare_c18_tielo_2``) now drive nothing and stay in place. 345 spares
remain: 27 flops, 28 multiplexers, 29 exclusive-OR gates, 58 each of the
NAND, NOR and inverter cells, and 87 tie-low cells.

The clusters sit where the logic is densest. Places are cluster centres
in um from the die's lower-left corner, and the unit is the one with most
cells around the cluster:

=======  ================  ====================  =======  ================  ====================
cluster  centre (x, y)     unit                  cluster  centre (x, y)     unit
=======  ================  ====================  =======  ================  ====================
c01        282.5,   476.3  ``u_line_next0``      c16      1,884.5,   625.6  ``u_cost_array``
c02        579.6, 1,279.5  ``u_vector_store``    c17      1,886.9,   877.0  ``u_cost_array``
c03        674.9,   825.9  ``u_vector_store``    c18      1,880.6, 1,275.8  ``u_ahb_regs``
c04        727.7,   478.2  ``u_line_next0``      c19      2,081.8,   527.3  ``u_cost_array``
c05        832.1, 1,226.6  ``u_vector_store``    c20      2,128.3,   824.0  ``u_cost_array``
c06        886.6,   625.6  ``u_sequencer``       c21      2,336.2,   576.5  ``u_cost_array``
c07        925.0,   825.9  ``u_sequencer``       c22      2,425.9, 1,226.6  ``u_smoother``
c08      1,082.4, 1,277.6  ``u_smoother``        c23      2,482.1,   827.8  ``u_smoother``
c09      1,177.9,   576.5  ``u_selector``        c24      2,623.9, 1,177.5  ``u_smoother``
c10      1,332.7,   928.0  ``u_sequencer``       c25      2,879.8,   877.0  ``u_smoother``
c11      1,383.8, 1,177.5  ``u_vector_store``    c26      2,874.0, 1,179.4  ``u_smoother``
c12      1,581.8,   474.4  ``u_cost_array``      c27      2,974.3,   576.5  ``u_smoother``
c13      1,633.0,   627.5  ``u_cost_array``      c28      3,185.5,   924.2  ``u_smoother``
c14      1,632.5,   977.1  ``u_cost_array``      c29      3,182.9, 1,226.6  ``u_smoother``
c15      1,681.0, 1,228.5  ``u_cost_array``
=======  ================  ====================  =======  ================  ====================

Nine clusters serve the cost array and nine the smoother, the two largest
units, four the vector store, three the sequencer, two the west end of the
spine and one each the selector and the AHB-Lite register file. The stage report ``reports/eco_spares.txt`` of each layout
build lists them with their extent.

Views
-----

``make handoff`` builds every view into build/clover_pva/handoff/ from
the final layout. ``make handoff-views`` copies the text views into
handoff/ in the repository, and sign-off compares those copies with a
fresh build. The netlist, GDS and parasitics are rebuilt and never
committed.

==========================  ===========  ===================================
file                        committed    use
==========================  ===========  ===================================
clover_pva.gds              no           the layout with the kit's cells and
                                         SRAMs merged, for your GDS merge
clover_pva.lef              yes          the abstract, for floorplan, grid
                                         and routing
clover_pva_slow.lib,        yes          timing views, one per corner, for
clover_pva_typ.lib,                      timing the chip with the engine as
clover_pva_fast.lib                      one cell
clover_pva.v                no           the final netlist with scan, for
                                         flat timing, simulation and LVS
clover_pva_slow.spef,       no           parasitics of the final layout, one
clover_pva_typ.spef,                     per corner, for flat timing
clover_pva_fast.spef
clover_pva_func.sdc,        yes          the constraints of each mode, for
clover_pva_shift.sdc                     timing the engine on its own
==========================  ===========  ===================================

The timing views were written without port drivers, and they leave out
the bounds between ``clk`` and ``hclk``, which have no arc at a port. The
hand-off constraints are those of the project, resolved on the final
layout. Their port budgets count from fixed reference pins, so they need
no script of their own and read in a plain OpenROAD session.

``make handoff-timing`` times the netlist with only the hand-off
parasitics and constraints and the kit's Liberty, in a fresh session for
each corner, and fails on negative slack or a missing view. On r13 it
gave these worst slacks, beside sign-off's on the same layout:

=====  ======  ==========  =========  ===============  ==============
mode   corner  setup (ns)  hold (ns)  sign-off setup   sign-off hold
=====  ======  ==========  =========  ===============  ==============
func   slow    0.836       0.268      0.879            0.278
func   typ     3.392       0.195      3.463            0.183
func   fast    4.222       0.108      4.271            0.105
shift  slow    1.764       0.268      1.892            0.278
shift  typ     4.900       0.195      4.982            0.183
shift  fast    6.668       0.108      6.723            0.105
=====  ======  ==========  =========  ===============  ==============

In scan shift the worst setup check is the recovery of ``rst_n`` at the
core's registers. Sign-off extracts the layout again, and its extraction
differs from the flow's by up to 0.13 ns of setup slack. At the fast
corner both give 105 ps of hold slack, which is the block's hold margin.
