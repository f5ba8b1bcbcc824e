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

Every figure below comes from the release layout, run r10, and the views
built from it. Run r11, release 1.0, rebuilt that layout from a clean
checkout with the same DEF, netlist, parasitics and views, and its own
checks gave the same figures.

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
the DEF of r10 agree on all 169 signal pins.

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
port to the registers, as the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of the clock pin, and the shortest ``clk``
period as its ``minimum_period`` constraint. Balance your tree to each
engine's clock pins with these delays:

======  ======================  =======================  ================
corner  ``clk`` insertion (ns)  ``hclk`` insertion (ns)  ``clk`` minimum
                                                         period (ns)
======  ======================  =======================  ================
slow    1.96 to 2.32            0.96 to 1.07             9.12
typ     1.26 to 1.53            0.63 to 0.68             5.38
fast    0.84 to 1.07            0.41 to 0.45             3.51
======  ======================  =======================  ================

The delays are for a rising edge with a 0.17 ns transition at the port.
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
VDD    north  649.92           3.09
VSS    north  1,263.40         4.14
VDD    north  1,844.88         3.04
VSS    north  2,458.36         5.05
VDD    north  3,039.84         3.55
VSS    south  665.92           2.65
VDD    south  1,247.40         3.51
VSS    south  1,860.88         2.69
VDD    south  2,442.36         4.42
VSS    south  3,055.84         3.07
=====  =====  ===============  ==================================

The tap currents come from the IR drop check on r10 at full load (the
testbench's ``workload`` run). The five taps of each rail add up to
17.60 mA, within 0.1 % of the rail's current (its power over the
supply). At 1.25 times full load each tap carries 1.25 times its figure.
The taps do not share the load evenly. The busiest carries 25 % of VDD
and 29 % of VSS, so size each landing for its own tap's current.

The rail totals of r10 are below. They are the power that the IR drop
check places on the grid, 1.2 % less than the block power under Power and
IR results, and like it they are estimates.

====================================  ===========  =============
load (typical corner, 1.20 V)         power (mW)   per rail (mA)
====================================  ===========  =============
full load (the testbench's workload)  21.1         17.6
1.25 times full load                  26.4         22.0
====================================  ===========  =============

Power and IR results
--------------------

The power check and the IR drop check measure the r10 layout with
extracted parasitics at the typical corner (1.20 V, 25 C). The testbench's
three power runs carry the same frames and vectors and differ only in the
flags, which mark every block (``workload``, full load), one block in four
of each row (``quarter``) or none (``idle``). Every figure is taken over
the weighted 1080p frame of 1,080 active and 45 blanking line periods (see
Power measurement in the specification). SRAM and block figures are
estimates, because the kit's SRAM model gives one energy per access.

=========  ===============  ==========  ========  =========
run (r10)  standard cells   clock tree  SRAM      block
           (mW)             (mW)        (mW)      (mW)
=========  ===============  ==========  ========  =========
workload   14.46            3.45        6.89      21.35
quarter    6.07             1.73        0.93      7.00
idle       1.75             0.77        0.08      1.83
=========  ===============  ==========  ========  =========

The standard-cell figure includes the clock tree's buffers and gates, and
the block figure is the sum of the standard cells and the SRAMs. The
specification's targets are ratios to the ``workload`` run:

========================  ===============  =============  ======
ratio (r10)               of ``workload``  target         result
========================  ===============  =============  ======
idle standard-cell power  12.1 %           at most 16 %   met
idle SRAM power           1.2 %            at most 10 %   met
quarter-load block power  32.8 %           at most 40 %   met
========================  ===============  =============  ======

The IR drop check solves the static drop of each rail from ideal supplies
at the block's ten taps, with each run's power placed on its cells. A
static drop grows in proportion to the load, so the drop at 1.25 times
full load is the full-load solution scaled and lies at the same place.
Places are in um from the die's lower-left corner.

===============  ====  =========  ========  ==================  ==============
load (r10)       rail  drop (mV)  of the    worst place (x, y)  near
                                  supply
===============  ====  =========  ========  ==================  ==============
workload         VDD   0.913      0.076 %   2,343.6, 1,077.3    21 um north
                                                                of u_cost_mem
workload         VSS   0.918      0.076 %   2,748.0, 1,073.2    29 um east of
                                                                u_cost_mem
quarter          VDD   0.348      0.029 %   536.1, 911.4        26 um south
                                                                of u_label_map
quarter          VSS   0.377      0.031 %   1,239.4, 1,239.8    111 um north
                                                                of u_label_map
idle             VDD   0.173      0.014 %   1,229.2, 1,236.5    108 um north
                                                                of u_label_map
idle             VSS   0.215      0.018 %   1,244.6, 1,239.8    111 um north
                                                                of u_label_map
1.25 times       VDD   1.141      0.095 %   2,343.6, 1,077.3    21 um north
full load                                                       of u_cost_mem
1.25 times       VSS   1.148      0.096 %   2,748.0, 1,073.2    29 um east of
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
chain   clock  flops (r10)
======  =====  ===========
0 to 5  clk    997 each
6       clk    996
7       hclk   88
======  =====  ===========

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
each corner, and fails on negative slack or a missing view. On r10 it
gave these worst slacks, beside sign-off's on the same layout:

=====  ======  ==========  =========  ===============  ==============
mode   corner  setup (ns)  hold (ns)  sign-off setup   sign-off hold
=====  ======  ==========  =========  ===============  ==============
func   slow    0.883       0.267      0.926            0.278
func   typ     3.405       0.195      3.469            0.184
func   fast    4.231       0.110      4.275            0.105
shift  slow    1.780       0.267      1.903            0.278
shift  typ     4.913       0.195      4.988            0.184
shift  fast    6.676       0.110      6.727            0.105
=====  ======  ==========  =========  ===============  ==============

In scan shift the worst setup check is the recovery of ``rst_n`` at the
core's registers. Sign-off extracts the layout again, and its extraction
differs from the flow's by up to 0.12 ns of setup slack. Note that the
hand-off parasitics give 5 ps more hold slack at the fast corner than
sign-off's extraction, so take sign-off's 105 ps as the block's hold
margin.
