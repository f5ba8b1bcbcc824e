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

Every figure below comes from the layout of run r08 and the views built
from it, unless a row says otherwise.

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
the DEF of r08 agree on all 169 signal pins.

======  =========  ====================================  ==================
edge    layer      ports                                 span (um)
======  =========  ====================================  ==================
west    Metal3     ``in_luma_next[7:0]``                 425.46 to 464.94
west    Metal3     ``in_vec_flag``, ``in_vec_sol``,      1,091.58 to
                   ``in_vec_sof``, ``in_vec_valid``,     1,131.06
                   ``in_luma_valid``, ``in_luma_sof``,
                   ``in_luma_sol``
west    Metal3     ``in_vec_data[15:0]``                 1,154.58 to
                                                         1,189.86
west    Metal3     ``in_luma_prev[7:0]``                 1,273.86 to
                                                         1,300.74
east    Metal3     ``out_sof``, ``out_sob``,             1,019.34 to
                   ``out_valid``                         1,060.50
east    Metal3     ``out_vector[15:0]``                  1,133.58 to
                                                         1,162.14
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
port to the registers. Balance your tree to each engine's clock pins with
these delays:

======  ======================  =======================  ================
corner  ``clk`` insertion (ns)  ``hclk`` insertion (ns)  ``clk`` minimum
                                                         period (ns)
======  ======================  =======================  ================
slow    1.74 to 2.07            0.95 to 1.01             8.80
typ     1.11 to 1.38            0.61 to 0.65             5.41
fast    0.75 to 0.97            0.42 to 0.45             3.56
======  ======================  =======================  ================

The delays are for a rising edge with a 0.17 ns transition at the port.
The clock ports load your tree with 58 fF (``clk``) and 70 fF (``hclk``)
at the slow corner.

``rst_n`` resets the core. You may assert it at any time, without regard
to ``clk``, and you must hold it low for at least two ``clk`` cycles. The
block releases it through its own two-stage synchronizer. ``hresetn``
resets the fabric and must be released synchronously to ``hclk``, as
AHB-Lite requires. Either reset may be asserted alone, and the interface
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
VDD    north  649.92           to fill from the final layout
VSS    north  1,263.40         to fill from the final layout
VDD    north  1,844.88         to fill from the final layout
VSS    north  2,458.36         to fill from the final layout
VDD    north  3,039.84         to fill from the final layout
VSS    south  665.92           to fill from the final layout
VDD    south  1,247.40         to fill from the final layout
VSS    south  1,860.88         to fill from the final layout
VDD    south  2,442.36         to fill from the final layout
VSS    south  3,055.84         to fill from the final layout
=====  =====  ===============  ==================================

The tap currents need a per-tap report of the IR drop check on the final
layout. Until then use the rail totals below. They are estimates, since
the kit's SRAM model gives one energy per access.

====================================  ===========  =============
load (typical corner, 1.20 V)         power (mW)   per rail (mA)
====================================  ===========  =============
full load (the testbench's workload)  19.2         16.0
1.25 times full load                  24.0         20.0
====================================  ===========  =============

The chip's static IR drop limit is 2 % per rail at 1.25 times full load,
which is 24 mV at 1.20 V. The drops of the levels add, so the block's own
drop comes out of that limit. The block's drop is measured from ideal
supplies at its ten taps:

=====  =============  ===============  ======================
rail   drop (mV)      of the supply    share of the 24 mV limit
=====  =============  ===============  ======================
VDD    1.00           0.08 %           4.2 %
VSS    1.10           0.09 %           4.6 %
=====  =============  ===============  ======================

Your grid, from the pads to the taps, may therefore drop up to 22.9 mV on
either rail at 1.25 times the full load of both engines and the rest of
the chip.

Test
----

Each engine has eight scan chains. The seven core chains run on ``clk``
and the fabric chain on ``hclk``, so no chain crosses a clock domain and
no lockup latch is needed. Shift with ``test_mode`` and ``scan_en`` high.
During shift the block holds every memory enable low.

======  =====  ===========
chain   clock  flops (r08)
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
each corner, and fails on negative slack or a missing view. On r08 it
gave these worst slacks, beside sign-off's on the same layout:

=====  ======  ==========  =========  ===============  ==============
mode   corner  setup (ns)  hold (ns)  sign-off setup   sign-off hold
=====  ======  ==========  =========  ===============  ==============
func   slow    1.204       0.310      1.335            0.294
func   typ     4.302       0.168      4.352            0.139
func   fast    4.823       0.073      4.779            0.047
shift  slow    1.177       0.310      1.284            0.294
shift  typ     4.430       0.168      4.507            0.139
shift  fast    6.184       0.073      6.245            0.047
=====  ======  ==========  =========  ===============  ==============

Sign-off extracts the layout again, and its extraction differs from the
flow's by up to 0.13 ns of setup slack. Note that the hand-off parasitics
give 26 ps more hold slack at the fast corner than sign-off's extraction,
so take sign-off's 47 ps as the block's hold margin.
