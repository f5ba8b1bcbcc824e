r16: where the time goes at 8.0 ns, and the plan for the 125 MHz grade
======================================================================

Run r16 takes release 1.3's RTL, floorplan, macro places, grid and pins
through placement, the clock trees and global route with ``clk`` at 8.0 ns
and nothing else changed. It ran the flow of commit c3b3d44 with the SRAM
clock lead of that commit turned off (``macro_lead_max`` set to 0), in the
trial mode that reports setup and hold without stopping on them
(``FLOW_TRIAL=1 make grt``). Each stage writes every endpoint's worst setup
slack at the slow corner and hold slack at the fast one
(``reports/STAGE_endpoints.txt``), and ``scripts/path_classes`` sorts them
by class.

Setup at 8.0 ns
---------------

Functional mode at the slow corner, after global route. *Near* counts the
endpoints within 0.5 ns of failing.

=============================  ========  =========  ======  =======
class                          worst ns  endpoints  near    failing
=============================  ========  =========  ======  =======
root clock-gate enable         +0.026    5          2       0
leaf clock-gate enable         +0.884    231        0       0
SRAM read data to capture      -0.517    688        515     512
SRAM address, data, enable     +0.992    1,627      0       0
cost array                     +0.021    4,497      17      0
smoothing loop                 +4.970    12         0       0
smoothing passes               +1.055    8,496      0       0
line buffer control            +1.273    2,685      0       0
AHB crossings                  +6.690    38         0       0
ports                          +0.798    134        0       0
reset bound                    +3.635    88         0       0
=============================  ========  =========  ======  =======

Worst setup -0.517 ns and total -158.6 ns at global route (-0.495 ns after
the tree). In shift mode the worst path is the ``rst_n`` bound, now one
8.0 ns period, at +0.751 ns. Hold at the fast corner is +0.078 ns, on a
scan shift path of the fetch.

Causes
------

* **SRAM read data.** All 512 failing endpoints are the capture registers
  of the eight line buffers, 64 each. The read starts at the macro's
  clock, takes 7.27 to 7.58 ns of clock-to-output at the slow corner (7.6
  to 8.0 ns with the late derate) and lands in the capture register beside
  the pins, so the path is the macro alone. With ideal clocks it misses by
  0.31 to 0.38 ns, and the tree adds the rest. The label map's read, at
  up to 6.7 ns, has +0.35 ns with ideal clocks. The candidate and cost memories'
  reads have +1.8 ns.
* **Cost array.** The difference stage (``u_fetch.g_delay[2].prev`` to
  ``u_cost_array.difference``) enters the array from the fetch's delay
  line across the spine. It is at +0.200 ns at placement and the repair
  after the tree holds it at +0.021 ns.
* **Root clock-gate enables.** ``u_line_root``'s enable comes from the
  memory test's ``bist_en`` and the line buffers' requests, and arrives
  at the root gate beside the root buffer, which is clocked about 1.5 ns
  before the leaves (see Clock trees in the specification). The repair
  holds it at +0.026 ns. The r15 worst path (``u_vector_store.map_phase``
  to ``u_map_root``) has +0.8 ns.
* **Smoothing.** The compare stage (``u_smoother.compare_origin`` to
  ``compare_diff``) misses by 1.12 ns at placement with ideal clocks, and
  the repair closes it to +0.85 ns. The one-cycle loop itself, a 4-to-1
  select of a 2-bit label, has +4.97 ns.
* The rest, the ports, the crossings and the reset bound included, keep
  0.8 ns or more.

Plan
----

The only class that the repair can't close is the SRAM read, and its cause
is the macros' clock-to-output against the period. The plan changes the
clock tree only, and no RTL:

=====  ==================================  ==============================  ======================
item   measure                             cost                            answers
=====  ==================================  ==============================  ======================
M1     SRAM clock lead: the tree clocks    clock buffers 2,319 to 2,528,   SRAM read data
       each macro whose read needs it      clock wire +9 %, latest clk
       ahead of the registers, by the      register 2.38 to 2.51 ns (at
       shortfall against 0.3 ns of ideal   the tree), latency cycles 0,
       slack (line buffers 0.65 to 0.70    power to be measured
       ns; see SRAM clock lead in the
       specification)
M2     the existing repair after the tree  repair buffers as measured,     cost array, root gate
       and at global route, unchanged      latency cycles 0                enables, smoothing
=====  ==================================  ==============================  ======================

The lead is the cheapest of the three ways to make room on the read. A
later capture register would move the same time onto the read data's
paths into the fetch and the cost array (+0.98 ns at their worst) and
give 87 scan-chain entries into the capture registers a hold deficit of
the lead. A restructured read, captured a cycle later, would add a cycle
to every consumer of the read data. The lead costs only the paths into the
macros, whose setup times are negative, and the macros' gate enables,
which had about 1 ns of slack in r16.

Measures that were considered and are not taken, because r16 gives them
no path to answer: retiming the cost array's difference stage or the
smoothing compare (both close by sizing), registering the root gates'
requests a cycle earlier (the specification's remedy, not needed while
the enables meet), and moving gates or their enable registers.

Trial of the plan
-----------------

The same flow with the lead on (commit c3b3d44, run r17) ran to the final
layout in the trial mode. The tree built leads of 0.61 to 0.79 ns on the line
buffers. At global route:

=============================  ========  ========
class                          r16 ns    lead ns
=============================  ========  ========
SRAM read data to capture      -0.517    +0.099
cost array                     +0.021    +0.315
root clock-gate enable         +0.026    +0.805
SRAM address, data, enable     +0.992    +0.806
leaf clock-gate enable         +0.884    +0.961
ports                          +0.798    +0.369
=============================  ========  ========

The final layout had +0.099 ns of setup and +0.089 ns of hold in the
flow's own timing, and sign-off's ``slack`` and ``electrical`` items
passed on it (42 of 42 and 19 of 19). The read paths keep 0.1 ns at the
slow corner: the lead was asked against 0.3 ns with ideal clocks, and the
tree's own skew took the difference.

Each macro's lead
-----------------

Each stage after the tree now reports each macro's lead as built (the
capture registers' mean clock arrival less the macro's, at the slow
corner) with the worst setup slack of its read, of the paths into its
pins and of its gate's enable (``reports/STAGE_macro_leads.txt``). Run
r16b, the flow of commit 3376fa6 with ``macro_lead_max`` set to 0 (lead
off, trial mode, to global route), gave the left columns. The right
columns are the release run r18 at global route, with the lead on:

===============  =====  ======  ======  ======  =====  ======  ======  ======
macro            r16b                           r18
---------------  -----------------------------  -----------------------------
\                lead   read    inputs  gate    lead   read    inputs  gate
===============  =====  ======  ======  ======  =====  ======  ======  ======
u_cand_mem       0.118  +1.904  +3.281  +3.401  0.088  +1.868  +3.175  +3.295
u_cost_mem       0.189  +1.908  +3.645  +4.458  0.096  +1.727  +2.488  +4.173
u_label_map      0.132  +0.374  +1.464  +2.112  0.050  +0.329  +1.900  +2.771
u_line_next0     0.042  -0.481  +2.623  +3.902  0.699  +0.160  +0.794  +3.105
u_line_next1     0.091  -0.373  +2.562  +4.140  0.660  +0.175  +2.470  +3.374
u_line_next2     0.051  -0.460  +1.227  +3.690  0.736  +0.247  +1.735  +2.733
u_line_next3     0.024  -0.472  +0.583  +1.146  0.691  +0.202  +1.403  +1.172
u_line_prev0     0.057  -0.499  +2.793  +3.121  0.663  +0.093  +1.739  +2.503
u_line_prev1     0.076  -0.346  +3.163  +4.924  0.688  +0.239  +3.596  +3.687
u_line_prev2     0.047  -0.443  +2.085  +3.999  0.686  +0.231  +1.529  +2.676
u_line_prev3     0.054  -0.461  +1.860  +3.090  0.680  +0.219  +1.369  +1.926
===============  =====  ======  ======  ======  =====  ======  ======  ======

All figures are in ns. Without a lead every line buffer's read misses by
0.35 to 0.50 ns. With leads of 0.66 to 0.74 ns they keep 0.09 to 0.25 ns.
The paths into the led macros and their gates' enables pay for the lead
right after the tree, before the repair: ``u_line_next3``'s inputs kept
+0.047 ns and its gate's enable missed by 2.396 ns
(``reports/tree_macro_leads.txt`` of r18). The repair that follows the
tree sizes them back, so at global route they stand about where they
stood without a lead, and the figures above no longer show the lead's
cost. The release record gives the cells of the tree and the repair.

The ports lost slack at global route (+0.900 to +0.536 ns), although the
lead does not touch them. The worst port path of r18 at that stage runs
from ``in_vec_valid`` to the enable of the map root's gate. The input
budget counts from the core registers' mean clock arrival, which the lead
moved about 0.25 ns later, since the tree built it by clocking the
registers later. The root gate's clock stays at the root buffer, so that
path lost what the mean gained. The repair at global route and after
routing restored it, and the port class ends at +0.856 ns in the final
layout of r18, on ``out_sob``.

Review of the plan
------------------

The plan was reviewed on the requirements, the specification, the plan
and the constraints before the release. The cases that found a fault are
rows 64 to 74 of the design review. These cases were worked through and
showed none:

* The line buffers' and the label map's reads with the lead, for setup at
  the slow corner and hold at the typical and fast corners, where the
  fast clock-to-output of 2.64 ns far exceeds any lead. Hold into the
  macros' address, data and enable pins, which the lead makes easier to
  meet, since their clock comes earlier.
* The 100 MHz drop-in. Every constraint that follows the period is looser
  at 10 ns than at 8 ns, and the uncertainty and derates are the same, so
  setup at 8 ns implies setup at 10 ns. Hold does not depend on the
  period.
* The smoothing passes' one-cycle loop, a 4-to-1 select of a 2-bit label,
  with +4.97 ns in r16.
* The latency bound with an input that never stalls: 14.67 line periods at
  a line period of 1,851 cycles, within the bound of 16. Throughput: a
  block row's 8,192 cycles fit in its eight line periods of 14,808
  cycles.
* Scan shift at 25 MHz beside the led macros, whose clock pins take the
  tester clock through the same tree, with no access.
* The ``rst_n`` and ``bist_start`` bounds of one ``clk`` period (+3.6 ns
  in the functional mode and +0.75 ns in shift in r16), and the crossings
  bounded to the smaller period, 8.0 ns.
* The port budgets kept as absolute times, 4.0 ns in and 4.5 ns out.
* The power goal's room: 16.4 mW against release 1.3's 15.65 mW at
  125 MHz leaves 0.75 mW for the tree's lead and the repair.
* Each reset in mid-frame, whose sequences count cycles and not time.

