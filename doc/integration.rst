Clover-PVA integration notes
============================

``clover_pva`` is a hard block of 3,775.68 x 1,716.12 um on IHP SG13G2,
with its own clock trees, power grid and scan chains. Your chip carries
two of them, one for each 1,024-column half of the 1,920-column picture.
The halves overlap by 128 columns (picture columns 896 to 1,023). Both
engines are the same block, built from the same views, and neither knows
which half it serves. These notes give what you need to place, supply,
time and test the two engines. The function, ports and registers are in
the Clover-PVA specification and the Clover-PVA interface.

Every figure below comes from release 1.7, the layout of run r22, and the
views built from it. Release 1.7 is the block's 125 MHz speed grade:
``clk`` is signed off at 8.0 ns at the slow corner, and Speed grades
gives what to change for a chip that runs it at 100 MHz. It is a new
layout of release 1.6's design with one mend in the settings handshake,
in which the fabric starts no transfer for three ``hclk`` edges after its
request falls, so that a core reset that cuts a handshake can no longer
let the next transfer start while the core still holds the old request
(see the specification, Clocking and resets). Release 1.6 mended three
design faults of the earlier releases. A late ``in_vec_sof`` is dropped
from the first edge after ``in_luma_sof``, each row mark starts the
earliest row before its deadline, and a CONTROL write made while the core
is in reset, or pending when ``rst_n`` falls, no longer starts a memory
test when the reset ends. The specification and the interface document
describe the block as built.

Release 1.7 keeps release 1.6's die, core, pins and supply taps, so it
drops in for release 1.6 in the floorplan, the grid and the routing. Its
clock trees and loads are new, so a chip moving to release 1.7 takes its
views throughout (see Telling the releases apart). Release 1.6 had a new
outline. Its pins keep the edges and the order of releases 1.0 to 1.5
but not their places, so neither release is a drop-in for a chip
floorplanned for an earlier release (see Pins).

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
the DEF of r22 agree on all 169 signal pins.

Release 1.7's pins are those of release 1.6, in the same places and
shapes. Every pin keeps the edge, the order and the distance from the
middle of its edge that it had in releases 1.0 to 1.5. The west and east
pins therefore stand 18.9 um lower than in those releases, the north and
south pins 35.04 um further east, and the east pins lie on release 1.6's
new east edge. The sign-off's frozen check holds the ports, the pin
shapes, the pin order and the outline to release 1.6.

======  =========  ====================================  ==================
edge    layer      ports                                 span (um)
======  =========  ====================================  ==================
west    Metal3     ``in_luma_next[7:0]``                 409.08 to 448.56
west    Metal3     ``in_vec_data[15:0]``                 862.68 to 885.36
west    Metal3     ``in_vec_flag``, ``in_vec_valid``,    991.20 to
                   ``in_vec_sol``, ``in_vec_sof``        1,086.12
west    Metal3     ``in_luma_valid``, ``in_luma_sof``,   1,154.16 to
                   ``in_luma_sol``                       1,160.88
west    Metal3     ``in_luma_prev[7:0]``                 1,257.48 to
                                                         1,291.08
east    Metal3     ``out_vector[12:0]``                  829.92 to 861.84
east    Metal3     ``out_sof``, ``out_sob``,             958.44 to 984.48
                   ``out_valid``
east    Metal3     ``out_vector[15:13]``                 1,043.28 to
                                                         1,046.64
north   Metal2     ``rst_n``, ``hclk``, ``hresetn``,     1,823.04 to
                   ``clk``, all ``ahb_*``                1,951.68
south   Metal2     ``bist_done``, ``bist_fail``,         1,823.04 to
                   ``bist_start``, ``scan_en``,          1,951.68
                   ``test_mode``, ``scan_in[7:0]``,
                   ``scan_out[7:0]``
======  =========  ====================================  ==================

The exact place of each pin is in the LEF view.

Clocks and resets
-----------------

``clk`` (core, 125 MHz or 100 MHz) and ``hclk`` (AHB-Lite fabric,
50 MHz) are asynchronous to each other. Every path between them lies
inside the block, behind synchronizers and a request and acknowledge
handshake, and the constraints bound each at the smaller of the two
periods, 8.0 ns in the hand-off constraints. Your own constraints need no
path between the two clocks. In scan shift both clock ports take the
25 MHz tester clock.

Speed grades
~~~~~~~~~~~~

Release 1.7 is signed off with ``clk`` at 8.0 ns (125 MHz), and the
hand-off views and constraints are written at that period. Run r22
passed with +0.184 ns of setup slack at the slow corner and +0.101 ns of
hold slack at the fast corner. The same layout was timed again with
``clk`` at 10.0 ns, every figure that follows the period moved with it,
in both modes and at every corner (``make grade-100``, on a build whose
layout files equal r22's by checksum). It passed with +2.18 ns of setup
slack and +0.101 ns of hold slack. Hold does not depend on the period,
and every setup bound is looser at 10.0 ns.

If your chip runs ``clk`` at 100 MHz, time the engine with a period of
10.0 ns. The port budgets of the ``in_*`` and ``out_*`` ports are
absolute times and stay as they are. The scan and memory test ports'
budgets are 40 % of the period (3.2 ns at 8.0 ns, 4.0 ns at 10.0 ns),
and the bounds of ``rst_n``, ``bist_start`` and the crossings are one
``clk`` period (8.0 or 10.0 ns). The project's constraints give both
sets from one definition of the period. The hand-off constraints hold
the 8.0 ns figures as numbers, so edit those figures, or time with the
8.0 ns set, which is the stricter.

At 100 MHz the same frames draw the power below, measured with ``make
power-100`` on a build whose layout files equal run r22's by checksum. It
runs the power check and the IR drop check with ``clk`` at 10.0 ns, on
the testbench's runs on the 1080p60 line schedule, whose lines are then
1,481 and 1,482 cycles long.
The figures are taken as at 125 MHz (see Power and IR results), and SRAM
and block figures are estimates.

====================  ===============  ==========  ========  =========
run (100 MHz)         standard cells   clock tree  SRAM      block
                      (mW)             (mW)        (mW)      (mW)
====================  ===============  ==========  ========  =========
workload_1080p60      13.164           4.106       3.409     16.572
quarter_1080p60       5.397            2.069       0.696     6.093
idle_1080p60          1.915            0.988       0.080     1.996
pass_through_1080p60  1.932            0.988       0.083     2.014
====================  ===============  ==========  ========  =========

The full load is 3.5 % above release 1.3's 16.01 mW at 100 MHz (r15). The
runs with fixed lines of 1,481 cycles give the same figures within 0.3 %
(16.587 mW at full load). Every target is met:

================================  ===============  =============  ======
ratio (100 MHz)                   of full load     target         result
================================  ===============  =============  ======
idle standard-cell power          14.55 %          at most 16 %   met
idle SRAM power                   2.35 %           at most 10 %   met
quarter-load block power          36.77 %          at most 40 %   met
pass-through standard-cell power  14.67 %          at most 16 %   met
pass-through SRAM power           2.42 %           at most 10 %   met
================================  ===============  =============  ======

The static IR drop at 100 MHz lies where it does at 125 MHz, 38 um south
of ``u_cost_mem`` on VDD and 94 um south of it on VSS:

=====================  ====  =========  ==============
load (100 MHz)         rail  drop (mV)  of the supply
=====================  ====  =========  ==============
full load              VDD   0.929      0.077 %
full load              VSS   0.854      0.071 %
1.25 times full load   VDD   1.161      0.097 %
1.25 times full load   VSS   1.068      0.089 %
=====================  ====  =========  ==============

The tap currents at 100 MHz are given under Power.

The timing views give the clock tree's insertion delay from each clock
port as the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the
clock pin, and the shortest ``clk`` period as its ``minimum_period``
constraint. The max arc is the latest register and the min arc the
earliest clock pin, which in release 1.7 is a line buffer's clock pin
(see SRAM clock lead). Like every delay arc of the views, they are not
derated and leave out the port's driver: your timer adds your tree's
arrival at the engine's pin and applies your on-chip variation derates to
them as to any cell. Read them at the edge that your tree gives at the
pin. With an ``sg13g2_buf_2`` at the port, whose rising edge is 173 ps
(``clk``) and 197 ps (``hclk``) at the slow corner, 103 and 118 ps at the
typical and 62 and 70 ps at the fast, they read as below on the layout of
r22. The port budgets count from the mean register arrival, so balance
the registers that exchange data with an engine to its clock pin's
arrival plus that mean.

======  ==============  ==========  ===============  ================
corner  ``clk``         ``clk``     ``hclk``         ``clk`` minimum
        insertion (ns)  mean (ns)   insertion (ns)   period (ns)
======  ==============  ==========  ===============  ================
slow    1.962 to 2.850  2.750       1.076 to 1.122   7.83
typ     1.216 to 1.758  1.713       0.678 to 0.715   4.86
fast    0.788 to 1.155  1.118       0.450 to 0.476   3.19
======  ==============  ==========  ===============  ================

The trees are new. Read at the same edges, release 1.6's views give
1.765 to 2.655 ns for ``clk`` and 1.082 to 1.118 ns for ``hclk`` at the
slow corner. The ``clk`` arcs of release 1.7 come up to 0.20 ns later
than release 1.6's at the slow corner, up to 92 ps later at the typical
and up to 47 ps later at the fast, and the ``hclk`` arcs lie within 16 ps
of release 1.6's at every corner. A chip balanced for release 1.6 must
therefore be balanced again to release 1.7's figures, and the registers
that exchange data with the engine on ``clk`` move later with its mean.

The earliest ``clk`` pin is the clock pin of the line buffer
``u_line_next3`` at every corner, and the earliest ``hclk`` pin a
register of the fabric (``u_ahb_regs.write_waiting``). The block's clock
report gives other figures on the same layout, because it reads the
latest register's late arrival with the driver and the 5 % derate
(3.11 ns for ``clk`` at the slow corner). Sign-off's clock latency is the
register mean midway between early and late, with the driver (2.85 ns in
run r22). Neither is an insertion delay to balance to. The run record
Insertion delay of the hand-off timing views splits the figures, and
``scripts/insertion_delay`` repeats the split on any layout and compares
the arcs of earlier releases' views.

The clock ports load your tree with 52 fF (``clk``) and 59 fF (``hclk``)
at the slow corner. The ``clk`` port loads 13 fF and the ``hclk`` port
8 fF less than in release 1.6, which is why the buffer's edges are
faster.

SRAM clock lead
~~~~~~~~~~~~~~~

At 8.0 ns the line buffers' read, whose clock-to-output is 7.3 to 7.6 ns
at the slow corner, has no room unless the macros are clocked ahead of
the registers that capture their data. The block's tree clocks each line
buffer's two clock pins (``A_CLK`` and ``A_BIST_CLK``, on one net) 0.68 to
0.84 ns ahead of its capture registers at the slow corner in r22. The
label map, the candidate memory and the cost memory have no designed
lead. The lead lies wholly inside the block and the views carry it in
their arcs, so you need do nothing for it, but keep it in mind when you
read the min arc, which is a macro's clock pin and not a register's.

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
up to three ``hclk`` cycles in simulation and can take one more in the
chip. The interface document gives the exact edges and the bit's value around
both resets. Firmware that polls STATUS for an exact value must mask the
bits that it polls, since bit 4 may now be set. FRAME_HEIGHT and
PENALTY still take effect at the next ``in_luma_sof``, so a height or
penalty written together with MODE between a frame's ``in_vec_sof`` and
``in_luma_sof`` applies one frame earlier than the mode.

After ``hresetn`` MODE reads 0 and the engine returns to per-pixel
assignment from the first frame that starts after the fabric's reset
transfer. After ``rst_n`` the engine reloads MODE from the fabric. The
interface document gives the reload's latest time, the mode of a frame
that starts before it, and every other outcome (Clover-PVA interface,
Settings transfers and Resets).

Port budgets
------------

A budget is the time that your logic may take outside the block, counted
from the clock edge at the block's registers (their mean arrival, the
reference pin in the hand-off constraints). Every minimum delay is 0 ns.
Every input is timed with an ``sg13g2_buf_2`` driver and every output with
a 20 fF load.

.. list-table::
   :header-rows: 1
   :widths: 40 8 32

   * - ports
     - clock
     - budget in the functional mode
   * - ``in_*``
     - clk
     - 4.0 ns in
   * - ``out_*``
     - clk
     - 4.5 ns out
   * - ``ahb_*``, ``hresetn``
     - hclk
     - 10.0 ns in and out
   * - ``scan_in[6:0]``, ``scan_out[6:0]``, ``bist_done``, ``bist_fail``
     - clk
     - 3.2 ns in and out (40 % of the period)
   * - ``scan_in[7]``, ``scan_out[7]``
     - hclk
     - 8.0 ns in and out
   * - ``rst_n``, ``bist_start``
     - async
     - 8.0 ns from the port (one ``clk`` period), no hold
   * - ``test_mode``, ``scan_en``
     - none
     - constant in each mode

In scan shift every clocked port has 16.0 ns in and out. Input
capacitances are in the timing views. At the slow corner a stream input
loads 7 to 13 fF, an AHB input up to 102 fF (``ahb_hwdata[16]``), and
``scan_en``, which drives a buffer tree, 81 fF.

Power
-----

Each engine takes VDD and VSS at five TopMetal1 taps a rail, on the north
and south edges. A tap is 8 um wide and runs 60.48 um from the die edge
across the supply ring to the core. Land your TopMetal2 on all ten taps of
each engine. Releases 1.6 and 1.7 have the same taps, which stand
elsewhere than those of releases 1.0 to 1.5. The LEF and the DEF of r22
give the centres below.

=====  =====  ===============  ====================  ====================
rail   edge   centre x (um)    full load at          full load at
                               125 MHz (mA)          100 MHz (mA)
=====  =====  ===============  ====================  ====================
VDD    north  661.60           2.452                 2.410
VSS    north  1,286.72         2.775                 2.731
VDD    north  1,879.84         2.978                 2.990
VSS    north  2,504.96         3.524                 3.597
VDD    north  3,098.08         3.024                 3.096
VSS    south  677.60           2.241                 2.207
VDD    south  1,270.72         2.256                 2.232
VSS    south  1,895.84         2.543                 2.547
VDD    south  2,488.96         3.049                 3.083
VSS    south  3,114.08         2.675                 2.728
=====  =====  ===============  ====================  ====================

The tap currents come from the IR drop check at full load, the
testbench's ``workload_1080p60`` run on the 1080p60 line schedule,
measured on the layout of run r22 with ``clk`` at 8.0 ns (``make
ir-drop``) and at 10.0 ns (``make power-100``). At 125 MHz the five taps
of each rail add up to 13.758 mA, on VDD and on VSS, against the rail's
current of 13.723 mA (its power over the supply). At 1.25 times full
load each tap carries 1.25 times its figure. The taps do not share the
load evenly. The busiest carries 22.2 % of VDD and 25.7 % of VSS at
125 MHz (22.4 % and 26.1 % at 100 MHz), so size each landing for its own
tap's current, at the larger of its two figures.

At 100 MHz the standard cells draw less, but the SRAM estimate is higher
(see Power and IR results), so the rails draw about as much as at
125 MHz. The rail totals of run r22 are below. They are the power that
the IR drop check places on the grid, which agrees with the power check's
block figure within 0.3 %, and like it they are estimates.

====================================  ===========  =============
load (typical corner, 1.20 V)         power (mW)   per rail (mA)
====================================  ===========  =============
full load at 125 MHz                  16.47        13.723
1.25 times full load at 125 MHz       20.58        17.154
full load at 100 MHz                  16.56        13.796
1.25 times full load at 100 MHz       20.69        17.245
====================================  ===========  =============

Power and IR results
--------------------

The power check and the IR drop check measure the layout of run r22 with
extracted parasitics at the typical corner (1.20 V, 25 C), with ``clk``
at 8.0 ns. The testbench's
four power runs on the 1080p60 line schedule carry the same frames and
vectors, in lines of 1,851 and 1,852 cycles. The flags mark every block
(``workload_1080p60``, full load), one block in four of each row
(``quarter_1080p60``) or none (``idle_1080p60``), and the
``pass_through_1080p60`` run flags every block but sets the pass-through
mode. Every figure is taken over the 1080p60 frame of 1,080 active and 45
blanking line periods (see Power measurement in the specification). SRAM
and block figures are estimates, because the kit's SRAM model gives one
energy per access and pin state.

====================  ===============  ==========  ========  =========
run (125 MHz)         standard cells   clock tree  SRAM      block
                      (mW)             (mW)        (mW)      (mW)
====================  ===============  ==========  ========  =========
workload_1080p60      13.564           4.305       2.945     16.510
quarter_1080p60       5.648            2.218       0.648     6.295
idle_1080p60          2.127            1.122       0.069     2.196
pass_through_1080p60  2.143            1.121       0.071     2.214
====================  ===============  ==========  ========  =========

The standard-cell figure includes the clock tree's buffers and gates, and
the block figure is the sum of the standard cells and the SRAMs. For the
same 60 Hz frames the standard cells draw 13.56 mW at 125 MHz, against
13.16 mW on the same layout at 100 MHz (see Speed grades) and 12.60 mW in
release 1.3 at 100 MHz (r15). The clock tree runs 25 % more often, also
in the cycles at rest, and carries the SRAM clock lead. The SRAMs do the
same accesses at both rates, but their estimate is 0.46 mW lower at
125 MHz. The power analysis weighs each clock edge of a macro by how long
its enables are high, and in the longer lines of 1,851 and 1,852 cycles
they are high for a smaller share of the time. Sign-off's own figure in
run r22, which averages the whole ``workload`` run rather than the frame,
is 16.17 mW, within the release's goal of 16.4 mW.

The specification's targets are ratios to the full load. All are met, the
idle and pass-through standard-cell ratios by a small margin. The column
of 1,481 cycles gives the ratios weighted from the testbench's fixed lines
of 1,481 cycles, as run r18 measured them before the runs on the schedule
existed. The power check still reports them for comparison but judges the
targets on the runs on the schedule. Weighted that way, the idle
standard-cell ratio is 15.85 % and the pass-through one 16.00 %, at the
limit.

================================  ===========  =======  =============  ======
ratio                             measured     1,481    target         result
                                               cycles
================================  ===========  =======  =============  ======
idle standard-cell power          15.68 %      15.85 %  at most 16 %   met
idle SRAM power                   2.35 %       2.35 %   at most 10 %   met
quarter-load block power          38.13 %      37.56 %  at most 40 %   met
pass-through standard-cell power  15.80 %      16.00 %  at most 16 %   met
pass-through SRAM power           2.42 %       2.42 %   at most 10 %   met
================================  ===========  =======  =============  ======

The IR drop check solves the static drop of each rail from ideal supplies
at the block's ten taps, with each run's power placed on its cells. It
solves the active and the blanking part of each run apart and weights
each node's drop as the frame weights the parts' power. A static drop
grows in proportion to the load, so the drop at 1.25 times full load is
the full-load solution scaled and lies at the same place. Places are in
um from the die's lower-left corner.

.. list-table::
   :header-rows: 1
   :widths: 16 6 9 9 16 26

   * - load (125 MHz)
     - rail
     - drop (mV)
     - of the supply
     - worst place (x, y)
     - near
   * - workload_1080p60
     - VDD
     - 0.896
     - 0.075 %
     - 2,489.3, 880.7
     - 38 um south of ``u_cost_mem``
   * - workload_1080p60
     - VSS
     - 0.839
     - 0.070 %
     - 2,391.4, 824.0
     - 94 um south of ``u_cost_mem``
   * - quarter_1080p60
     - VDD
     - 0.474
     - 0.039 %
     - 1,249.4, 888.1
     - 30 um south of ``u_label_map``
   * - quarter_1080p60
     - VSS
     - 0.397
     - 0.033 %
     - 1,117.4, 854.3
     - 59 um north of ``u_cand_mem``
   * - idle_1080p60
     - VDD
     - 0.350
     - 0.029 %
     - 1,249.4, 888.1
     - 30 um south of ``u_label_map``
   * - idle_1080p60
     - VSS
     - 0.268
     - 0.022 %
     - 1,117.4, 854.3
     - 59 um north of ``u_cand_mem``
   * - pass_through_1080p60
     - VDD
     - 0.351
     - 0.029 %
     - 1,249.4, 888.1
     - 30 um south of ``u_label_map``
   * - pass_through_1080p60
     - VSS
     - 0.269
     - 0.022 %
     - 1,117.4, 854.3
     - 59 um north of ``u_cand_mem``
   * - 1.25 times full load
     - VDD
     - 1.119
     - 0.093 %
     - 2,489.3, 880.7
     - 38 um south of ``u_cost_mem``
   * - 1.25 times full load
     - VSS
     - 1.049
     - 0.087 %
     - 2,391.4, 824.0
     - 94 um south of ``u_cost_mem``

The chip's static IR drop limit is 2 % per rail at 1.25 times full load,
which is 24 mV at 1.20 V. The drops of the levels add, so the block's own
drop comes out of that limit. At 1.25 times full load the block takes
at most 4.8 % of it, at either rate. Your grid, from the pads to the taps,
may therefore drop up to 22.8 mV on either rail at 1.25 times the full
load of both engines and the rest of the chip.

Test
----

Each engine has eight scan chains. The seven core chains run on ``clk``
and the fabric chain on ``hclk``, so no chain crosses a clock domain and
no lockup latch is needed. Shift with ``test_mode`` and ``scan_en`` high.
During shift the block holds every memory enable low.

============  =====  ===========
chain         clock  flops (r22)
============  =====  ===========
0, 3          clk    1,015 each
1, 2, 4 to 6  clk    1,014 each
7             hclk   98
============  =====  ===========

The chains hold all 7,198 registers of the design, the STATUS bit 4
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
cycle it takes ten operations for each of 1,024 addresses, and
``bist_done`` rises 10,258 ``clk`` cycles after the start, 82.06 µs at
125 MHz and 102.58 µs at 100 MHz. The specification (Memory test) derives
the count and gives the one cycle that silicon can add. ``bist_done`` and
``bist_fail`` report the result, and the BIST_FAIL register names each
failing macro. You can wire both engines' ``bist_start`` pins together and
read each engine's result pins separately. The test reads the line buffers
at speed with their clock lead, because their BIST clock pin is on the
same net as the functional one.

Revision and metal-only changes
-------------------------------

ID bits 7:0 hold the revision: 1 in release 1.0, 2 in release 1.1 and 3
from release 1.2 on. Releases 1.3 to 1.7 keep 3, because the revision
names the function and the register map, not the layout or the speed
grade (see Telling the releases apart). Each bit comes from a
``pva_tie`` wrapper, ``u_ahb_regs.revision_bit[i].u_tie``, which holds a
tie-high cell ``u_high`` and a tie-low cell ``u_low``. The bit's net
``u_ahb_regs.revision[i]`` is wired to one of them, and the other's
output stays open. To give a new revision by a metal-only change, move
the net of each bit that changes from one cell's output to the other's.
Both cells of every bit are kept through synthesis, placement, repair and
fill, and each bit reaches the read register ``u_ahb_regs.read_low[i]``
through live gates (``make revision-ties`` checks both on a netlist).

The flow marks the tie cells do-not-touch and starts each beside its read
register before legalization. Detailed placement then moves each tie
cell and its read register side by side and locks all three of the bit
(all 24 are ``FIXED`` in the final DEF), and each stage fails if a tie
cell stands over 25 um from its register. In the layout of release 1.7
(r22) each tie cell stands at most 18.8 um from its read register (bit
4's tie-high cell) and 17.2 um from its partner (bit 0), and all 16 lie
within a box of 83 x 30 um whose lower-left corner is at (1,834.6,
1,281.4) um. Distances are between cell centres, along x plus y. Keep
the cells and registers fixed in an ECO placement for a metal-only
change, and take their places from ``reports/6_final_revision_ties.txt``
of the layout build.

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
marked do-not-touch. Release 1.7 uses none of them, so all 360 remain:
30 flops, 30 multiplexers, 30 exclusive-OR gates, 60 each of the NAND,
NOR and inverter cells, and 90 tie-low cells.

Places are cluster centres in um from the die's lower-left corner, and
the unit is the one with most cells in the area nearest the cluster:

=======  ====================  ======================  =======  ====================  ======================
cluster  centre (x, y)         unit                    cluster  centre (x, y)         unit
=======  ====================  ======================  =======  ====================  ======================
c01          520.3,     818.4  ``u_vector_store``      c16        1,713.1,   1,168.0  ``u_cost_array``
c02          633.4,     474.4  ``u_linebuf``           c17        1,829.8,     877.0  ``u_cost_array``
c03          625.9,   1,232.3  ``u_linebuf``           c18        1,881.6,     627.5  ``u_cost_array``
c04          787.4,     725.8  ``u_sequencer``         c19        1,885.9,   1,277.6  ``u_ahb_regs``
c05          927.6,     678.5  ``u_sequencer``         c20        2,084.4,     822.2  ``u_cost_array``
c06          932.2,     820.3  ``u_smoother``          c21        2,127.6,     523.5  ``u_cost_array``
c07          969.4,     572.7  ``u_sequencer``         c22        2,376.5,     674.7  ``u_cost_array``
c08        1,079.3,   1,186.9  ``u_vector_store``      c23        2,588.4,     778.7  ``u_smoother``
c09        1,088.9,   1,224.7  ``u_input``             c24        2,697.4,   1,192.6  ``u_smoother``
c10        1,281.8,     629.4  ``u_selector``          c25        2,931.8,     625.6  ``u_smoother``
c11        1,330.6,     875.1  ``u_sequencer``         c26        2,928.5,   1,185.0  ``u_smoother``
c12        1,443.6,     529.2  ``u_linebuf``           c27        2,977.9,     924.2  ``u_smoother``
c13        1,434.0,   1,018.7  ``u_fetch``             c28        3,184.1,     636.9  ``u_smoother``
c14        1,617.8,     619.9  ``u_cost_array``        c29        3,230.4,   1,179.4  ``u_smoother``
c15        1,690.6,     481.9  ``u_cost_array``        c30        3,277.4,     926.1  ``u_smoother``
=======  ====================  ======================  =======  ====================  ======================

Nine clusters serve the smoother, eight the cost array, four the
sequencer, three the line buffer control, two the vector store, and one
each the input stage, the selector, the fetch and the AHB-Lite register
file. The report
``reports/spares.txt`` of each layout build lists them with their
extent.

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
register of STATUS bit 4 on release 1.7, the command::

   make spare-query QUERY_REGISTER='u_ahb_regs.read_low[4]' QUERY_CLOCK=hclk QUERY_RESET=hresetn

gives, with the nearest cell of each master shown::

   query: register u_ahb_regs.read_low\[4\]$_DFF_PN0_ (sg13g2_sdfrbpq_1) at 1903.0, 1298.4 um
   query:   Q on net8682
   query:   CLK on clknet_leaf_1_u_ahb_regs__022_
   query:   RESET_B on net1669
   query:   SCD on net8679
   query:   D on u_ahb_regs._112_
   query:   SCE on net1545
   query: spare sg13g2_inv_1             spare_c19_inv_1_0               53.5 um
   query: spare sg13g2_inv_2             spare_c19_inv_2_0               44.6 um
   query: spare sg13g2_mux2_1            spare_c19_mux2_1_0              50.2 um
   query: spare sg13g2_nand2_1           spare_c19_nand2_1_0             51.8 um
   query: spare sg13g2_nor2_1            spare_c19_nor2_1_1              48.4 um
   query: spare sg13g2_sdfrbpq_1         spare_c19_sdfrbpq_1_0           33.7 um
   query: spare sg13g2_tielo             spare_c19_tielo_1               40.7 um
   query: spare sg13g2_xor2_1            spare_c19_xor2_1_0              45.5 um
   query: clock leaf of hclk: clknet_leaf_5_hclk (7 loads), 33.6 um
   query: reset net of hresetn: net1669 (5 loads), 0.0 um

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

.. list-table::
   :header-rows: 1
   :widths: 30 12 40

   * - file
     - committed
     - use
   * - clover_pva.gds
     - no
     - the layout with the kit's cells and SRAMs merged, for your GDS merge
   * - clover_pva.lef
     - yes
     - the abstract, for floorplan, grid and routing
   * - clover_pva_slow.lib, clover_pva_typ.lib, clover_pva_fast.lib
     - yes
     - timing views, one per corner, for timing the chip with the engine as one cell
   * - clover_pva.v
     - no
     - the final netlist with scan, for flat timing, simulation and LVS
   * - clover_pva_slow.spef, clover_pva_typ.spef, clover_pva_fast.spef
     - no
     - parasitics of the final layout, one per corner, for flat timing
   * - clover_pva_func.sdc, clover_pva_shift.sdc
     - yes
     - the constraints of each mode, for timing the engine on its own

The timing views were written without port drivers, and they leave out
the bounds between ``clk`` and ``hclk``, which have no arc at a port. The
hand-off constraints are those of the project, resolved on the final
layout. Their port budgets count from fixed reference pins, so they need
no script of their own and read in a plain OpenROAD session.

``make handoff-timing`` times the netlist with only the hand-off
parasitics and constraints and the kit's Liberty, in a fresh session for
each corner, and fails on negative slack or a missing view. On the views
of run r22 it gave these worst slacks, beside sign-off's on the same
layout:

=====  ======  ==========  =========  ===============  ==============
mode   corner  setup (ns)  hold (ns)  sign-off setup   sign-off hold
=====  ======  ==========  =========  ===============  ==============
func   slow    0.173       0.308      0.184            0.291
func   typ     1.637       0.188      1.649            0.182
func   fast    2.359       0.104      2.356            0.101
shift  slow    0.197       0.309      0.236            0.308
shift  typ     3.159       0.188      3.173            0.182
shift  fast    4.813       0.104      4.811            0.101
=====  ======  ==========  =========  ===============  ==============

In the functional mode the worst setup check at the slow corner is a
register of the fetch (``u_fetch.a_next_column[11]``) in this timing and
a line buffer's read into its capture register (``u_line_prev1``'s) in
sign-off's, which extracts the layout again. At the typical and fast
corners it is the enable of the map root's clock gate
(``u_map_root.u_cell``), driven from ``in_vec_valid``. In scan shift the
worst is the ``rst_n`` bound of one ``clk`` period, at a register's reset
pin. At the fast corner this timing gives 104 ps and sign-off's 101 ps
of hold slack, both at the scan input of ``u_smoother.compare_cand[31]``,
which is the block's hold margin.

Telling the releases apart
~~~~~~~~~~~~~~~~~~~~~~~~~~

Firmware cannot tell releases 1.2 to 1.7 apart, because ID and REVISION
read the same (0x50564103) in all of them. The layouts differ in their
outline and their views: the LEF and Liberty files in handoff/ at each
release's commit, and the GDS and DEF checksums in the release records.
The quickest mark of the 125 MHz grade is its views, whose ``clk`` pin
has a ``minimum_period`` below 8.0 ns at the slow corner, and its
hand-off constraints, which give ``clk`` a period of 8.0 ns. Release
1.3's views were written at 10.0 ns.

=========  ====  ===================  ============  ============  ===========
release    run   die (um)             GDS md5       DEF md5       ``clk``
                                                                  minimum
                                                                  period,
                                                                  slow (ns)
=========  ====  ===================  ============  ============  ===========
1.7        r22   3,775.68 x 1,716.12  ``d3a37b14``  ``91005260``  7.83
1.6        r21   3,775.68 x 1,716.12  ``85b13916``  ``64ec57fe``  7.83
1.4, 1.5   r18   3,705.6 x 1,753.92   ``31c1b705``  ``609cb448``  7.93
1.3        r15   3,705.6 x 1,753.92   ``758a003b``  ``fe52ca5f``  8.96
=========  ====  ===================  ============  ============  ===========

Release 1.5 (runs r19 and r20) has release 1.4's GDS, DEF and views, so
the two are one layout. A chip built with one release must use that
release's views throughout, for the GDS merge, the grid, the tree's
balance and timing, because the trees and the loads differ from release
to release. Releases 1.0 to 1.5 also share the outline and the pin
places. Release 1.6 has a new die, and its signal pins and supply taps
moved with it, while every signal pin kept its edge and its order (see
Pins and Power). A chip floorplanned for an earlier release must
therefore make room for the new outline and move its wiring to release
1.6's pins and taps.

Release 1.7 has release 1.6's die, signal pins and supply taps, and its
views give the same minimum period at the slow corner, so only its views
and checksums tell it from release 1.6. Its LEF differs from release
1.6's in the antenna figures of the pins alone, and its timing views in
their arcs and loads (the ``clk`` pin loads 52 fF at the slow corner
against 65 fF). A chip floorplanned for release 1.6 keeps its floorplan,
grid and wiring and takes release 1.7's views throughout.
