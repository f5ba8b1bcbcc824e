Insertion delay of the hand-off timing views
============================================

The timing views of release 1.0 (run r11, commit a37aebb) give the
``clk`` tree's insertion delay at the slow corner as 1.96 to 2.32 ns for a
0.17 ns edge at the port. The clock report of the same layout gives the
latest register 2.601 ns, about 0.28 ns later. The views leave out the
port's ``sg13g2_buf_2`` driver by design, and the rest of the difference
had not been accounted for. This probe times the r11 layout (DEF md5
``0df4a1cd``, the flow's parasitics of each corner) under the clock
report's conditions and under the views' conditions, pin by pin, and
reads the views' ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
at the same port edge.

What was run
------------

``scripts/insertion_delay`` on a copy of r11's final DEF, parasitics,
views and sign-off timing folder, at the slow, typical and fast corners::

   scripts/insertion_delay build/r11/clover_pva/results/6_final.def \
     --views build/r11/clover_pva/handoff --signoff build/r11/signoff/clover_pva

For each corner it runs three OpenROAD sessions on the functional
constraints. The first reads them as the clock report does, with the
driver at each clock port and the 5 % derates. The second reads them as
the view writer does, without the drivers, with each clock port given the
rising and falling edge that the driver produced in the first, and
records every arrival with and then without the derates. The third
repeats the first on sign-off's own extraction and compares each register
with sign-off's ``sink`` facts. The views committed in handoff/ are equal
to r11's, so they were read as they stand.

Cause
-----

The views hold the non-derated arrivals. At every corner and for both
clocks, the views' max arc equals the latest register's non-derated
arrival, and the min arc the earliest clock pin's, to within 1 ps at the
port's edge. The late derate adds exactly 5.00 % to every register and
SRAM clock pin, and that is the share which had been left unexplained.
The clock report, in contrast, reads the late, derated arrival with the
driver.

At the slow corner the driver's rising edge at the port is 214 ps. The
0.17 ns of the integration notes is its falling edge (177 ps). At the
edge of 174 ps the gap reads 0.279 ns and splits as follows:

=======================================================  ==========
share (slow corner, ``clk``, latest register)            ns
=======================================================  ==========
driver, at the same port edge                            0.146
driver's slower rising edge (214 against 174 ps)         0.017
late derate, 5 % of the non-derated 2.322 ns               0.117
left over                                                0.000
=======================================================  ==========

The driver's own delay reads 0.165 ns in the path report. Its share at
the same port edge is smaller, 0.146 ns, because a port without a driver
times the wire to the first tree buffer apart (0.011 ns). The share is
the same on every register to 1 ps, so the driver moves the whole tree
and no register more than another.

A view written on the same layout with the derates removed from the
constraints has the same clock tree path and clock-to-output arcs as the
committed one, to the digit, and differs only in its setup, hold, minimum
period and minimum pulse width arcs. The writer therefore keeps the
derates inside the checks and leaves every delay arc non-derated, so the
chip's own derates apply to them as to any cell. CRPR enters no arrival,
and the corners are not mixed: each view matches its own corner's
session.

Figures
-------

From build/r11/insertion_delay/insertion_delay.txt, latest register,
rising edge at the driver's slew, in ns:

======  =====  =======  ======  =====  =====  ======  ======  ========
corner  clock  edge ps  report  view   gap    driver  derate  left over
======  =====  =======  ======  =====  =====  ======  ======  ========
slow    clk    214      2.601   2.339  0.262  0.146   0.117   0.000
slow    hclk   212      1.282   1.080  0.201  0.147   0.054   0.000
typ     clk    126      1.669   1.511  0.158  0.081   0.076   0.001
typ     hclk   128      0.786   0.667  0.119  0.085   0.033   0.000
fast    clk    73       1.129   1.032  0.097  0.044   0.052   0.001
fast    hclk   77       0.499   0.428  0.071  0.049   0.021   0.001
======  =====  =======  ======  =====  =====  ======  ======  ========

The earliest ``clk`` pin is an SRAM clock pin at the slow and typical
corners (``u_line_next2.macro.u_macro/A_CLK``), and a register at the
fast corner. The register means, which are what the port budgets count
from, are below, together with sign-off's. Sign-off takes each register
midway between early and late, with the driver, on its own extraction.
The third session reproduced every one of its register arrivals to
0.0 ps. On the flow's extraction the same registers read 3 to 35 ps
later.

======  =====  ===============  =============  ==========  ==============
corner  clock  view (ns)        report, late   sign-off    sign-off
                                (ns)           mean (ns)   reference (ns)
======  =====  ===============  =============  ==========  ==============
slow    clk    2.220            2.476          2.335       2.335
slow    hclk   1.021            1.219          1.154       1.154
typ     clk    1.395            1.546          1.459       1.459
typ     hclk   0.636            0.753          0.713       0.713
fast    clk    0.917            1.007          0.951       0.951
fast    hclk   0.415            0.484          0.459       0.459
======  =====  ===============  =============  ==========  ==============

Fix
---

None is needed in the views, the view writer's script or its constraints.
They are the non-derated, driverless figures that a Liberty cell should
carry, consistent with the views' own clock-to-output arcs. A chip reads
them at the edge of its own tree at the engine's clock pin and applies its
own derates, so derates written into the delay arcs would be counted
twice. The
clock report and the views simply answer different questions, and the
integration notes should say which one the tree is balanced to.

What the chip balances to
-------------------------

These are the views of release 1.0, from the layout of r10 and r11 (one
layout), read at the rising edge that an ``sg13g2_buf_2`` gives at the
port. All are non-derated. The chip's own derates apply on top.

======  =====  ===================  ======================
corner  clock  view, min to max     register mean from the
               (ns)                 port (ns)
======  =====  ===================  ======================
slow    clk    1.977 to 2.339       2.220
slow    hclk   0.973 to 1.080       1.021
typ     clk    1.243 to 1.511       1.395
typ     hclk   0.612 to 0.667       0.636
fast    clk    0.803 to 1.032       0.917
fast    hclk   0.392 to 0.428       0.415
======  =====  ===================  ======================

The same probe on the layout of release 1.1 (run r12) split the gap in
the same way, with nothing left over (0.263 ns at the slow corner for
``clk``: 0.146 ns of driver and 0.117 ns of derate). Its views read:

======  =====  ===================  ======================
corner  clock  view, min to max     register mean from the
               (ns)                 port (ns)
======  =====  ===================  ======================
slow    clk    1.818 to 2.341       2.222
slow    hclk   0.978 to 1.108       1.032
typ     clk    1.145 to 1.517       1.397
typ     hclk   0.615 to 0.683       0.642
fast    clk    0.752 to 1.036       0.918
fast    hclk   0.392 to 0.436       0.418
======  =====  ===================  ======================

The earliest ``clk`` pin is now ``u_vector_store.frame_pass_through``,
the register that the ECO added behind its own clock gate, where release
1.0's earliest pin was an SRAM clock. The integration notes give these
figures.

What failed or went unchecked
-----------------------------

- The check fails on a bad view: with the slow view's max arc raised by
  5 %, it stopped with ``clk at slow: the view's max clock tree path is
  -116.9 ps off the non-derated arrival``.
- The falling edge's insertion delay and the ``A_BIST_CLK`` pins in test
  mode were not compared. The views' fall arcs were left unread.
- The writer's experiment with the derates removed was made on the slow
  corner alone. Its script is not committed.
- Whether a chip-level timer derates a view's clock tree path arcs was
  not tried. OpenSTA's source adds them to its latency reports without
  a derate.
