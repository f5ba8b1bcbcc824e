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

Every figure below comes from the layout of release 1.3, run r15 (commit
``6da398b``), and the views built from it. Release 1.3 is a new layout of
every layer, made by the full flow from RTL that draws less power. The
line buffers serve a read from the word that they read last, a lane skips
a candidate that repeats an earlier one, the row root clocks fewer
counters, the smoother keeps its record window in a ring, and the input
stage writes each pixel into its own byte (the specification, under
Memories, Repeated candidates and Registers that load less often). The
function, the registers, ID, the pins, their order and the outline are
those of release 1.2, and so are the clocks, the corners, the clock
uncertainty and the 5 % on-chip variation derate. The clock trees, the
power figures, the scan chains and the spare cells are new. Release 1.1
(run r12) and release 1.2 (run r13) were an ECO and then a metal-only
change on the layout of release 1.0, which added the pass-through mode,
the revision field and STATUS bit 4.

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
the DEF of r15 agree on all 169 signal pins, which stand exactly where
they stood in release 1.2.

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
pin. With an ``sg13g2_buf_2`` at the port, whose rising edge is 244 ps
(``clk``) and 210 ps (``hclk``) at the slow corner, 145 and 126 ps at the
typical and 85 and 74 ps at the fast, they read as below on the layout of
r15. The port budgets count from the mean register arrival, so balance
the registers that exchange data with an engine to its clock pin's
arrival plus that mean.

======  ==============  ==========  ===============  ================
corner  ``clk``         ``clk``     ``hclk``         ``clk`` minimum
        insertion (ns)  mean (ns)   insertion (ns)   period (ns)
======  ==============  ==========  ===============  ================
slow    2.138 to 2.418  2.304       1.136 to 1.178   8.96
typ     1.340 to 1.537  1.448       0.701 to 0.735   5.34
fast    0.869 to 1.054  0.952       0.443 to 0.490   3.49
======  ==============  ==========  ===============  ================

The trees are new, and they are later than those of release 1.2, whose
views gave 1.98 to 2.34 ns for ``clk`` at the slow corner with a 214 ps
edge. Read at the same 244 ps edge, release 1.2's views give 1.99 to
2.35 ns, so the earliest ``clk`` pin of release 1.3 comes 0.15 ns later
and the latest register 0.06 ns later. The ``hclk`` tree is later by
0.16 ns at its earliest pin and 0.07 ns at its latest. The ``clk`` mean
is 2.30 ns at the slow corner, where release 1.2's was 2.22 ns. A chip
balanced to release 1.2's figures must therefore be balanced again for
release 1.3.

The earliest ``clk`` pin is the BIST clock pin of an SRAM
(``u_line_next0``) at the slow corner, a register of a line buffer
wrapper (``u_line_next3.read_pending``) at the typical corner and an input
stage register (``u_input.pixel_valid``) at the fast corner. The block's
clock report gives other figures on the same layout, because it reads
the latest register's late arrival with the driver and the 5 % derate
(2.71 ns for ``clk`` at the slow corner). Sign-off's clock latency is the
register mean midway between early and late, with the driver (2.45 ns).
Neither is an insertion delay to balance to. The run record Insertion
delay of the hand-off timing views splits the figures, and
``scripts/insertion_delay`` repeats the split on any layout and compares
the arcs of earlier releases' views.

The clock ports load your tree with 74 fF (``clk``) and 64 fF (``hclk``)
at the slow corner. The ``clk`` port loads about 10 fF more than in
release 1.2, which is why the buffer's edge is slower.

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
loads 8 to 14 fF, an AHB input up to 101 fF (``ahb_htrans[1]``), and
``scan_en``, which drives a buffer tree, 48 fF.

Power
-----

Each engine takes VDD and VSS at five TopMetal1 taps a rail, on the north
and south edges. A tap is 8 um wide and runs 60.48 um from the die edge
across the supply ring to the core. Land your TopMetal2 on all ten taps of
each engine. The taps stand where they stood in release 1.2.

=====  =====  ===============  ==================================
rail   edge   centre x (um)    current at full load (mA)
=====  =====  ===============  ==================================
VDD    north  649.92           2.11
VSS    north  1,263.40         3.04
VDD    north  1,844.88         2.37
VSS    north  2,458.36         4.14
VDD    north  3,039.84         2.73
VSS    south  665.92           1.75
VDD    south  1,247.40         2.52
VSS    south  1,860.88         2.06
VDD    south  2,442.36         3.53
VSS    south  3,055.84         2.27
=====  =====  ===============  ==================================

The tap currents come from the IR drop check on r15 at full load (the
testbench's ``workload`` run). The five taps of each rail add up to
13.27 mA, 0.1 % above the rail's current of 13.25 mA (its power over
the supply). At 1.25 times full load each tap carries 1.25 times its figure.
The taps do not share the load evenly. The busiest carries 27 % of VDD
and 31 % of VSS, so size each landing for its own tap's current.

The rail totals of r15 are below. They are the power that the IR drop
check places on the grid, 0.7 % less than the block power under Power and
IR results, and like it they are estimates.

====================================  ===========  =============
load (typical corner, 1.20 V)         power (mW)   per rail (mA)
====================================  ===========  =============
full load (the testbench's workload)  15.90        13.25
1.25 times full load                  19.88        16.56
====================================  ===========  =============

Power and IR results
--------------------

The power check and the IR drop check measure the r15 layout with
extracted parasitics at the typical corner (1.20 V, 25 C). The testbench's
four power runs carry the same frames and vectors. The flags mark every
block (``workload``, full load), one block in four of each row
(``quarter``) or none (``idle``), and the ``pass_through`` run flags every
block but sets the pass-through mode. Every figure is taken over
the weighted 1080p frame of 1,080 active and 45 blanking line periods (see
Power measurement in the specification). SRAM and block figures are
estimates, because the kit's SRAM model gives one energy per access.

============  ===============  ==========  ========  =========
run (r15)     standard cells   clock tree  SRAM      block
              (mW)             (mW)        (mW)      (mW)
============  ===============  ==========  ========  =========
workload      12.604           3.440       3.410     16.014
quarter       5.024            1.646       0.696     5.720
idle          1.658            0.705       0.080     1.738
pass_through  1.675            0.705       0.083     1.757
============  ===============  ==========  ========  =========

The standard-cell figure includes the clock tree's buffers and gates, and
the block figure is the sum of the standard cells and the SRAMs. At full
load the block draws 25 % less than release 1.2 (21.381 mW), and most of
the saving is in the SRAMs (6.890 mW in release 1.2), because the line
buffers serve part of their reads from the word read last and a skipped
lane reads nothing. Sign-off's own figure, which averages the whole
``workload`` run rather than the weighted frame, is 12.52 mW against
16.23 mW for release 1.2, within the release's goal of 13.8 mW.

The specification's targets are ratios to the ``workload`` run. Because
the saving lies mostly in the work of decided blocks, every ratio is
higher than in release 1.2, and all still meet their targets:

=============================  ===============  =============  ======
ratio (r15)                    of ``workload``  target         result
=============================  ===============  =============  ======
idle standard-cell power       13.16 %          at most 16 %   met
idle SRAM power                2.35 %           at most 10 %   met
quarter-load block power       35.72 %          at most 40 %   met
pass-through standard-cell     13.29 %          at most 16 %   met
power
pass-through SRAM power        2.42 %           at most 10 %   met
=============================  ===============  =============  ======

The IR drop check solves the static drop of each rail from ideal supplies
at the block's ten taps, with each run's power placed on its cells. A
static drop grows in proportion to the load, so the drop at 1.25 times
full load is the full-load solution scaled and lies at the same place.
Places are in um from the die's lower-left corner.

===============  ====  =========  ========  ==================  ==============
load (r15)       rail  drop (mV)  of the    worst place (x, y)  near
                                  supply
===============  ====  =========  ========  ==================  ==============
workload         VDD   0.752      0.063 %   2,250.2, 1,084.9    29 um north
                                                                of u_cost_mem
workload         VSS   0.777      0.065 %   2,837.3, 922.3      114 um east
                                                                of u_cost_mem
quarter          VDD   0.341      0.028 %   1,268.9, 1,100.3    28 um east of
                                                                u_label_map
quarter          VSS   0.393      0.033 %   1,822.8, 1,346.1    46 um east of
                                                                u_line_prev1
idle             VDD   0.224      0.019 %   1,271.0, 1,100.0    30 um east of
                                                                u_label_map
idle             VSS   0.270      0.022 %   1,822.8, 1,346.1    46 um east of
                                                                u_line_prev1
pass_through     VDD   0.225      0.019 %   1,271.0, 1,100.0    30 um east of
                                                                u_label_map
pass_through     VSS   0.271      0.023 %   1,822.8, 1,346.1    46 um east of
                                                                u_line_prev1
1.25 times       VDD   0.940      0.078 %   2,250.2, 1,084.9    29 um north
full load                                                       of u_cost_mem
1.25 times       VSS   0.971      0.081 %   2,837.3, 922.3      114 um east
full load                                                       of u_cost_mem
===============  ====  =========  ========  ==================  ==============

The chip's static IR drop limit is 2 % per rail at 1.25 times full load,
which is 24 mV at 1.20 V. The drops of the levels add, so the block's own
drop comes out of that limit. At 1.25 times full load the block takes
at most 4.0 % of it. Your grid, from the pads to the taps, may
therefore drop up to 23.0 mV on either rail at 1.25 times the full load
of both engines and the rest of the chip.

Test
----

Each engine has eight scan chains. The seven core chains run on ``clk``
and the fabric chain on ``hclk``, so no chain crosses a clock domain and
no lockup latch is needed. Shift with ``test_mode`` and ``scan_en`` high.
During shift the block holds every memory enable low.

=======  =====  ===========
chain    clock  flops (r15)
=======  =====  ===========
0 to 6   clk    1,014 each
7        hclk   98
=======  =====  ===========

The chains hold all 7,196 registers of the design, the STATUS bit 4
synchronizer (``u_ahb_regs.u_pass_through_sync``) on chain 7 among them.
The 30 spare flops are on no chain.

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
from release 1.2 on. Release 1.3 keeps 3, because the revision names the
function and the register map, not the layout (see Telling releases 1.2
and 1.3 apart). Each bit comes from a ``pva_tie`` wrapper,
``u_ahb_regs.revision_bit[i].u_tie``, which holds a tie-high cell
``u_high`` and a tie-low cell ``u_low``. The bit's net
``u_ahb_regs.revision[i]`` is wired to one of them, and the other's
output stays open. To give a new revision by a metal-only change, move
the net of each bit that changes from one cell's output to the other's.
Both cells of every bit are kept through synthesis, placement, repair and
fill, and each bit reaches the read register ``u_ahb_regs.read_low[i]``
through live gates (``make revision-ties`` checks both on a netlist).

The flow marks the tie cells do-not-touch and starts each beside its read
register before legalization. In the layout of release 1.3 each tie cell
stands at most 127 um from its read register and 33 um from its partner,
and all 16 lie within a box of 87 x 23 um whose lower-left corner is at
(1,761, 1,315) um. Distances are between cell centres, along x plus y.
The cells of bits 1, 2, 6 and 7 stand farthest, west of their read
registers.

The spread comes from the flow of release 1.3, which legalized the tie
cells apart from their read registers and left both movable. Global
placement leaves the read registers in the north channel, which
legalization clears, and after detailed placement a tie cell already stood
up to 97 um from its register. The clock tree's buffers and the timing
repairs then pushed the tie cells west and the registers east. Layouts
after release 1.3 lock both tie cells of every bit and the bit's read
register side by side from detailed placement on (all 24 are ``FIXED`` in
the final DEF), and each stage fails if a tie cell stands over 25 um from
its register. Keep them fixed in an ECO placement for a metal-only change,
and take their places from ``reports/6_final_revision_ties.txt`` of the
layout build.

Spare cells
~~~~~~~~~~~

The layout carries 30 clusters of spare cells for metal-only fixes, 360
cells or 1 % of the placed cells. Each cluster holds two
``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, an ``sg13g2_inv_1``, an
``sg13g2_inv_2``, an ``sg13g2_mux2_1``, an ``sg13g2_xor2_1``, an
``sg13g2_sdfrbpq_1`` scan flop and three ``sg13g2_tielo`` cells, which
hold every input of the cluster, the flop's clock, reset and scan pins
included, at 0. The flow places the clusters after global placement,
where the logic is densest, and fixes them there. The cells are named
``spare_cNN_MASTER_K`` (for example ``spare_c07_nand2_1_0``) and are
marked do-not-touch. Release 1.3 uses none of them, so all 360 remain:
30 flops, 30 multiplexers, 30 exclusive-OR gates, 60 each of the NAND,
NOR and inverter cells, and 90 tie-low cells.

Places are cluster centres in um from the die's lower-left corner, and
the unit is the one with most cells in the area nearest the cluster:

=======  ====================  ======================  =======  ====================  ======================
cluster  centre (x, y)         unit                    cluster  centre (x, y)         unit
=======  ====================  ======================  =======  ====================  ======================
c01          574.1,     476.3  ``u_linebuf``           c16        1,721.5,     971.5  ``u_cost_array``
c02          625.0,   1,279.5  ``u_linebuf``           c17        1,874.4,     676.6  ``u_cost_array``
c03          692.2,     790.0  ``u_vector_store``      c18        1,879.4,   1,328.7  ``u_ahb_regs``
c04          828.7,     580.2  ``u_sequencer``         c19        1,970.4,     922.3  ``u_cost_array``
c05          979.7,     875.1  ``u_sequencer``         c20        2,132.2,     529.2  ``u_cost_array``
c06          970.1,   1,224.7  ``u_vector_store``      c21        2,180.2,     774.9  ``u_cost_array``
c07        1,071.8,     580.2  ``u_selector``          c22        2,477.8,     727.7  ``u_cost_array``
c08        1,232.2,   1,226.6  ``u_linebuf``           c23        2,641.0,   1,228.5  ``u_smoother``
c09        1,281.8,   1,177.5  ``u_sequencer``         c24        2,779.4,     676.6  ``u_smoother``
c10        1,333.7,     875.1  ``u_sequencer``         c25        2,822.6,   1,128.3  ``u_smoother``
c11        1,426.6,     527.3  ``u_linebuf``           c26        2,890.3,   1,273.9  ``u_smoother``
c12        1,481.0,   1,075.4  ``u_fetch``             c27        2,986.6,     926.1  ``u_smoother``
c13        1,631.3,     476.3  ``u_cost_array``        c28        3,082.1,     576.5  ``u_smoother``
c14        1,618.6,     625.6  ``u_cost_array``        c29        3,182.2,     877.0  ``u_smoother``
c15        1,679.5,   1,241.7  ``u_cost_array``        c30        3,178.6,   1,181.2  ``u_smoother``
=======  ====================  ======================  =======  ====================  ======================

Nine clusters serve the cost array and eight the smoother, the two
largest units, four each the line buffer control and the sequencer, two
the vector store, and one each the selector, the fetch and the AHB-Lite
register file. The report ``reports/spares.txt`` of each layout build
lists them with their extent.

To use a spare, cut its inputs from the tie net and wire them and its
output in metal. Find every net that the fix needs by a name that the RTL
gives, since a synthesized net name such as ``u_ahb_regs._110_`` says
nothing about its function and changes with every synthesis. Synthesis
keeps every register's name, with a suffix of its kind
(``u_ahb_regs.read_low\[4\]$_DFF_PN0_``), the ports keep theirs, and the
clock and reset nets are found by following their trees from the ports.
If the fix needs a decode, such as an address match, rebuild it from spare
gates on the outputs of named registers rather than tapping a net inside
the synthesized logic. The spare flop is on no clock tree and no scan
chain, so a fix that uses it must also connect its clock to a leaf of the
tree and its reset to the reset tree, and stitch it into the scan chain of
its clock to keep scan full.

``make spare-query`` reads the final layout and lists, for one register
named as in the RTL, the register's pins and nets, the nearest free spare
cells of each master, the nearest leaf of a given clock with room under
the fanout limit of 8, and the nearest net of a given reset with room.
Leaves are taken only where the tree reaches them through buffers and
inverters, so a leaf below a clock gate is never offered. For the read
register of STATUS bit 4 on release 1.3, the command::

   make spare-query QUERY_REGISTER='u_ahb_regs.read_low[4]' QUERY_CLOCK=hclk QUERY_RESET=hresetn

gives, with the nearest cell of each master shown::

   query: register u_ahb_regs.read_low\[4\]$_DFF_PN0_ (sg13g2_sdfrbpq_1) at 1853.5, 1328.7 um
   query:   Q on net8304
   query:   CLK on clknet_leaf_1_u_ahb_regs__022_
   query:   RESET_B on net1715
   query:   SCD on net8305
   query:   D on u_ahb_regs._110_
   query:   SCE on net774
   query: spare sg13g2_inv_1             spare_c18_inv_1_0               22.4 um
   query: spare sg13g2_inv_2             spare_c18_inv_2_0               28.4 um
   query: spare sg13g2_mux2_1            spare_c18_mux2_1_0              35.6 um
   query: spare sg13g2_nand2_1           spare_c18_nand2_1_0             24.1 um
   query: spare sg13g2_nor2_1            spare_c18_nor2_1_0              23.7 um
   query: spare sg13g2_sdfrbpq_1         spare_c18_sdfrbpq_1_0           41.1 um
   query: spare sg13g2_tielo             spare_c18_tielo_0               26.0 um
   query: spare sg13g2_xor2_1            spare_c18_xor2_1_0              31.3 um
   query: clock leaf of hclk: clknet_leaf_5_hclk (6 loads), 24.2 um
   query: reset net of hresetn: net1715 (5 loads), 0.0 um

Distances are between cell centres, along x plus y. The register's own
clock comes from a leaf below a clock gate of the register file, so the
query offers the ungated leaf ``clknet_leaf_5_hclk`` for a new flop. Its
reset can share the register's own net, which has room.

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
each corner, and fails on negative slack or a missing view. On r15 it
gave these worst slacks, beside sign-off's on the same layout:

=====  ======  ==========  =========  ===============  ==============
mode   corner  setup (ns)  hold (ns)  sign-off setup   sign-off hold
=====  ======  ==========  =========  ===============  ==============
func   slow    1.044       0.254      1.149            0.255
func   typ     3.457       0.152      3.494            0.152
func   fast    4.263       0.076      4.283            0.076
shift  slow    2.282       0.254      2.365            0.255
shift  typ     5.227       0.152      5.274            0.152
shift  fast    6.895       0.076      6.920            0.076
=====  ======  ==========  =========  ===============  ==============

In the functional mode the worst setup check is the enable of the map
root's clock gate (``u_map_root.u_cell``), and in scan shift it is the
recovery of ``rst_n`` at the core's registers. Sign-off extracts the
layout again, and its extraction differs from the flow's by up to 0.11 ns
of setup slack. At the fast corner both give 76 ps of hold slack, which
is the block's hold margin. The sign-off run on this layout failed two
checks that compare files rather than the layout: the views committed at
the time, which were still release 1.2's, and the figures recorded for
release 1.2. The views now committed equal those of the build.

Telling releases 1.2 and 1.3 apart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Firmware cannot tell the two layouts apart, because ID and REVISION read
the same in both and every register behaves alike. The layouts differ in
their views: the LEF and Liberty files in handoff/ at each release's
commit, the GDS checksum in the release record (run r15 gives GDS md5
``758a003b`` and DEF md5 ``fe52ca5f``), and the clock tree arcs and power
that these notes give. A chip built with one release must use that
release's views throughout, for the GDS merge, the grid, the tree's
balance and timing, because the pins match while the trees and the
loads do not.
