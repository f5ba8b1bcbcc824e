# Clover-PVA

Clover-PVA is the per-pixel motion-vector assignment engine of a 1080p
60-to-120 Hz frame-rate converter. One engine serves one 1,024-column half
of the picture. It reads previous- and next-frame luma and one vector per
8x8 block, picks four candidates for each flagged block from its 3x3
neighbourhood, scores them per pixel by a 3x3 bidirectional SAD, smooths
the choice with two ICM passes, and sends one 16-bit vector per pixel in
block order, one block every 64 cycles. It is one flat block, `clover_pva`,
on IHP SG13G2 at 100 MHz, with 11 SRAM macros and an AHB-Lite register
file. A pass-through setting (MODE) turns the per-pixel assignment off
for whole frames, STATUS shows the mode of the frame that the engine
started last, and the ID register carries a revision that a metal-only
change can set.

![Layout of release 1.2 (run r13), cells coloured by unit, spare-cell clusters ringed](runs/layout.png)

The specification is doc/spec.rst, the ports and registers are in
doc/interface.rst, the reviews of the plan and of the 1.1 and 1.2 changes are in
doc/design_review.rst and the notes for chip integration are in
doc/integration.rst.

## Status

Release 1.2 is **signed off**. It is a metal-only change on the routed
layout of release 1.1: STATUS bit 4 (PASS_THROUGH_ACTIVE) shows the
pass-through mode of the frame that the engine started last, through a
two-stage synchronizer built from two spare flops and read through a
spare multiplexer; the revision reads 3; and the clock gate of the
frame's mode register hangs on a later leaf of its clock tree, so that
the clock skew and the timing views' insertion range return to release
1.0's. Every cell of release 1.1, fill and taps included, keeps its master
and place, and only wires and vias change. The figures below come from
the release run r13 (runs/r13-release.rst): commit `9a84da3` built from a
clean checkout with an empty build folder by `make signoff
SIGNOFF_FLAGS=--record`, which rebuilt release 1.1's layout from its
commit (and release 1.0's under it), ran the metal-only ECO to GDS and the
hand-off views, the whole sign-off (SIGNOFF PASS, 32 checks passed, the
frozen check among them; figures in runs/signoff.csv) and the project's
own checks. Six of these passed at once; the power ratios and the IR drop
failed in their gate-level harness, which was fixed in `3b89e1c` (see
runs/r13-release.rst), and both then passed on the same build, so all 8
pass on r13. `signoff run signoff/clover_pva.toml --release` then gave SIGNOFF
PASS on that layout (33 checks passed, nothing pending) from commit
`7e5e403`, which adds only the renewed runs/signoff.csv. The commits after
it add the records and documents of r13, a path report script and the
power harness fix, and change no design, bench, constraint or flow file.

Release 1.1 is commit `4720901` (run r12) and release 1.0 is commit
`a37aebb` (run r11). `make base` unpacks `4720901` into build/base/tree/
and runs its own `make layout` there, which unpacks and builds `a37aebb`
in turn, so every release is rebuilt from its own commit (both DEFs equal
r12's and r11's to the byte). The metal-only stages start from release
1.1's `9_final`.

| target | limit | measured (r13) | verdict |
|---|---|---|---|
| throughput, mean cycles a block | 64 | 64.00 | met |
| latency, first vector of a block row | 16 line periods | 14.83 (workload, T = 1,481); checked in every run | met |
| setup slack, slow corner, both modes | 0 ns | +0.879 ns (1.1: +0.879) | met |
| hold slack, fast corner, both modes | 0 ns | +0.105 ns (1.1: +0.105) | met |
| clock slew at typical | 150 ps | 116 ps | met |
| clock skew, `clk` | not bound | 0.281 ns (1.0: 0.270, 1.1: 0.522) | back to 1.0 within 11 ps |
| static IR drop, full load | 1.6 % (2 % at 1.25 x) | 0.060 % (sign-off); 0.096 % at 1.25 x (own check) | met |
| DRC, LVS, routing, antennas | no marker | 0; the kit's extra rules, run apart on the same geometry, 0 (runs/r13-release.rst) | met |
| macro area | at least 2,425,000 um2 | 2,425,702 um2 | met |
| die outline | 6,430,000 to 6,500,000 um2 | 6,499,326 um2 | met |
| planned size | about 30,000 placed cells | 34,883, as in release 1.1 | met |
| utilization | 52 % at the start on the frozen outline | 53.5 % routed | met |
| idle power, standard cells | at most 16 % of full load | 12.25 % | met |
| idle power, SRAMs | at most 10 % of full load | 1.17 % (estimate) | met |
| quarter-load block power | at most 40 % of full load | 32.86 % (estimate) | met |
| pass-through frame, standard cells | at most 16 % of full load | 12.37 % | met |
| pass-through frame, SRAMs | at most 10 % of full load | 1.20 % (estimate) | met |
| mutants caught, all modules | 26 of 30 | 26 of 30 | met |
| mutants caught, control | 14 of 20 | 17 of 20 | met |
| coverage | 90 % of lines and branches | 99.5 % and 97.6 % | met |
| metal-only change against release 1.1 (frozen check) | base layers, pins, pin order, outline, placement and clock tree kept | 0 cells removed, resized or moved; 1 counted as added (a tie-high cell newly connected, in its place); 33 nets rerouted | met |

Power ratios are measured by the project's own check on the weighted
1080p frame that the specification derives (Power measurement), with
extracted wires at the typical corner. The full load is 21.38 mW there.
SRAM and block figures are estimates, because the kit's SRAM model gives
one energy per access. The sign-off's own power figure, from the whole
workload run, is 16.23 mW (r12: 16.22 mW).

Closed: the 1.2 change through specification, interface, review (cases
46 to 55), model, testbench and RTL (STATUS bit 4 and revision 3); the metal-only ECO stages from
release 1.1's routed database (pin moves in flow/metal/, incremental
routing on Metal1 to Metal5 with antennas cured by bridges, the finishing
script flow/final.tcl shared with the full flow); the synchronizer's two
spare flops stitched into the `hclk` scan chain; the clock gate moved to a
later leaf (clock skew and views' insertion range back to release 1.0's,
within 3 ps); the GDS written with fixed time stamps, so that two builds
give the same file; the power check's gate-level harness, whose runs
from random values left a register with a clear held from time zero at
its start value; and every sign-off check including the release bars.

Open: nothing on the sign-off's pending list, and every own check
passes. What stays weak is listed in tb/README.rst and runs/r13-release.rst: four mutants survive
over all modules (26 of 30, exactly the bar) and three in control logic,
none of them visible at the ports. The sign-off's bench runs took 42 s
(48 s in its release run) against its advice of 40 s. The
frozen check counts one cell as added: the tie-high cell of revision bit
0, which release 1.1 left without a net and whose output now drives the
bit, although every cell keeps its master and place (the placement and
base-layer items pass, and the DEFs hold the same 214,333 cells). The
pass-through register now arrives with the earliest register of release
1.0 but still 0.14 to 0.21 ns before the registers that it exchanges data
with, because the map root's leaves that match them lie 430 um and more
from its gate. The kit's extra DRC
rules, which run apart from the main configuration, found no marker on
the release 1.2 geometry (862 rules, runs/r13-release.rst).

## Building and testing

The test command is `make test`. It runs the model's tests, the check of
the generated cases, the sign-off's function checks (lock, design, bench,
coverage, mutants), the rebuild of releases 1.0 and 1.1, the metal-only
ECO to its final netlist, the revision tie check and the equivalence of
the final netlist with the RTL, and the early sign-off of the patched
design's constraints, and ends with a pass and fail count. CI runs it
through .ci/run (823 s on a clean clone for commit `9a84da3`).

| command | what it does |
|---|---|
| `make bench` | every testbench run in Verilator |
| `make base` | release 1.1's routed layout, rebuilt from commit `4720901` by its own flow in build/base/tree/, which rebuilds release 1.0 from `a37aebb` in turn |
| `make synth` | synthesis of the current RTL, under build/clover_pva/synth/ |
| `make metal-patch`, `make metal-route`, `make metal-final` | the metal-only ECO to each stage, under build/clover_pva/ |
| `make layout` | the ECO's GDS and the hand-off views (GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode) in build/clover_pva/handoff/ |
| `make equivalence-metal-patch`, `make equivalence-metal-final` | prove the patched and final netlists equal to the RTL |
| `make metal-early` | the early sign-off of the patched design's constraints |
| `make own-checks` | scan shift, four-state reset, the memory fault sweep on the final netlist, power ratios, IR drop, clock report, hand-off timing and the revision tie check on the final layout |
| `make handoff-views` | copies the hand-off LEF, Liberty and SDC into handoff/ |
| `make layout-units` | draws runs/layout.png, the cells coloured by unit and the spare clusters ringed |
| `make signoff` | everything from the sources to GDS, the whole sign-off and the own checks |
| `python3 model/gen_cases.py` | writes tests/cases/ from the reference model |

The flow of release 1.0 (`make place`, `make route`, `make final` and the
scripts under flow/ that they run) stays in the tree and builds a fresh
layout of the current RTL if you call it. Its last stage is the same
finishing script as the ECO's. Releases are made as changes on the last
release's layout.

Stages rerun when the content of their inputs changes. build/ may be a
link to a folder elsewhere. In r13, `make signoff` on an empty build took
54 minutes (3,240 s) while CI and the extra DRC rules ran beside it, of
which the rebuild of releases 1.0 and 1.1 took 252 s. The kit's extra DRC rules run apart (signoff/clover_pva_drc_extra.toml).

## Tools

The project needs the installed `signoff` command (the sign-off), the
synthesis, layout, simulation and equivalence tools named in
tools/README.rst, OpenROAD and KLayout for pictures and the GDS, Verilator,
Python 3 with numpy and pytest, git (`make base` takes releases 1.1 and
1.0 from the history, so the clone must not be shallow), and the IHP
SG13G2 kit in `$PDK_ROOT`.
tools/ holds every command line of the four tools that the team uses.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking testbench |
| model/ | the reference model, its tests and the case generator |
| tests/ | generated case files (cases/), the own checks' harnesses and the planted faults (faults/) |
| constraints/ | SDC by mode: func.sdc, shift.sdc |
| flow/ | floorplan, grid, scan, placement, clock trees, routing, repair, finishing and hand-off, and the metal-only ECO stages (metal_*.tcl) with their pin moves (metal/), in OpenROAD commands |
| tools/ | tool command lines, the synthesis script and hooks |
| signoff/ | the sign-off configuration, the locked limits and the extra DRC configuration (no pending list: nothing is open) |
| scripts/ | the project's own checks |
| doc/ | specification, interface, design review, integration notes |
| runs/ | the table of runs, their records and the sign-off figures |
