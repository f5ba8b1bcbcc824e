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
for whole frames, and the ID register carries a revision that a
metal-only change can set.

![Layout of release 1.1 (run r12), cells coloured by unit, spare-cell clusters ringed](runs/layout.png)

The specification is doc/spec.rst, the ports and registers are in
doc/interface.rst, the reviews of the plan and of the 1.1 change are in
doc/design_review.rst and the notes for chip integration are in
doc/integration.rst.

## Status

Release 1.1 is **signed off**. It is an ECO on the routed layout of
release 1.0: the MODE register with its pass-through setting, a fix of
the settings handshake across a short fabric reset, the revision field of
ID on sixteen tie cells, and 29 clusters of spare cells, with every cell
of release 1.0 left in its place. The figures below come from the release
run r12 (runs/r12-release.rst): commit `4720901` built from a clean
checkout with an empty build folder by `make signoff
SIGNOFF_FLAGS=--record`, which rebuilt release 1.0's layout from its
commit, ran the ECO to GDS and the hand-off views, the whole sign-off
(SIGNOFF PASS, 32 checks passed, the frozen check among them; figures in
runs/signoff.csv) and the project's own checks (8 of 8 passed). `signoff
run signoff/clover_pva.toml --release` then gave SIGNOFF PASS on that
layout from the same checkout (33 checks passed, nothing pending). The commits after `4720901` add the
records and documents of r12 and point the extra DRC configuration at
the ECO's layout. They change no design, bench, constraint or flow file.

Release 1.0 is commit `a37aebb` (run r11). `make base` rebuilds its routed
layout in build/base/tree/ from that commit with its own flow, and the
ECO of release 1.1 starts from it.

| target | limit | measured (r12) | verdict |
|---|---|---|---|
| throughput, mean cycles a block | 64 | 64.00 | met |
| latency, first vector of a block row | 16 line periods | 14.83 (workload, T = 1,481); checked in every run | met |
| setup slack, slow corner, both modes | 0 ns | +0.879 ns (1.0: +0.926) | met |
| hold slack, fast corner, both modes | 0 ns | +0.105 ns (1.0: +0.105) | met |
| clock slew at typical | 150 ps | 116 ps | met |
| static IR drop, full load | 1.6 % (2 % at 1.25 x) | 0.060 % (sign-off); 0.096 % at 1.25 x (own check) | met |
| DRC, LVS, routing, antennas | no marker | 0; the kit's extra rules, run apart on the same geometry, 0 (runs/r12-release.rst) | met |
| macro area | at least 2,425,000 um2 | 2,425,702 um2 | met |
| die outline | 6,430,000 to 6,500,000 um2 | 6,499,326 um2 | met |
| planned size | about 30,000 placed cells | 34,883 after the ECO (1.0: 34,458) | met |
| utilization | 52 % at the start on the frozen outline | 53.5 % routed | met |
| idle power, standard cells | at most 16 % of full load | 12.2 % | met |
| idle power, SRAMs | at most 10 % of full load | 1.2 % (estimate) | met |
| quarter-load block power | at most 40 % of full load | 32.8 % (estimate) | met |
| pass-through frame, standard cells | at most 16 % of full load | 12.4 % | met |
| pass-through frame, SRAMs | at most 10 % of full load | 1.2 % (estimate) | met |
| mutants caught, all modules | 26 of 30 | 28 of 30 | met |
| mutants caught, control | 14 of 20 | 17 of 20 | met |
| coverage | 90 % of lines and branches | 99.5 % and 97.6 % | met |
| ECO against release 1.0 (frozen check) | pins, outline, placement and clock tree kept | 477 cells added (348 of them spares), 60 removed, 0 resized, 0 moved; 787 nets rerouted | met |

Power ratios are measured on the weighted 1080p frame that the
specification derives (Power measurement), with extracted wires at the
typical corner. The full load is 21.37 mW there. SRAM and block figures
are estimates, because the kit's SRAM model gives one energy per access.
The sign-off's own power figure, from the whole workload run, is
16.22 mW.

Closed: the 1.1 change through specification, interface, review (cases
34 to 45), model, testbench and RTL; the ECO stages from release 1.0's
routed database (netlist edits in flow/eco/, spares, placement with the
base locked, incremental routing, repair, fill); the hand-off views of
the ECO layout; the four power-only mutants of release 1.0, each now
caught by the bound clock-gate checks and planted as a sign-off fault;
the clock insertion delay of the views (runs/probe-insertion-delay.rst);
and every sign-off check including the release bars.

Open: nothing on the sign-off's pending list. What stays weak is listed
in tb/README.rst: five mutants survive within both bars (two of 30 over
all modules, three of 20 in control logic). Three are the power-only
mutants that only the project's own bench with its clock-gate checks
catches, since the sign-off's bench may not look inside the design, and
two are registers without reset whose stale value no port shows. The
sign-off's bench runs took 42 s together in r12 (54 s in its release run,
on a shared machine) against its advice of 40 s. The revision tie cells
stand up to 53 um from their read registers, because the ECO moves no
cell of release 1.0 in the full rows around them. The kit's
extra DRC rules, which run apart from the main configuration, found no
marker on the release 1.1 geometry (862 rules, runs/r12-release.rst).

## Building and testing

The test command is `make test`. It runs the model's tests, the check of
the generated cases, the sign-off's function checks (lock, design, bench,
coverage, mutants), the rebuild of release 1.0's layout, the ECO through
its placement, the revision tie check and the equivalence of the placed
netlist with the RTL, the early sign-off of the placed design's
constraints, and the floorplan check, and ends with a pass and fail count.
CI runs it through .ci/run (624 s on a clean clone for commit `4720901`).

| command | what it does |
|---|---|
| `make bench` | every testbench run in Verilator |
| `make base` | release 1.0's routed layout, rebuilt from commit `a37aebb` by its own flow in build/base/tree/ |
| `make synth` | synthesis of the current RTL, under build/clover_pva/synth/ |
| `make eco-edits` | writes the netlist edits from both synthesized netlists and stops if they differ from flow/eco/ |
| `make eco-patch`, `make eco-spares`, `make eco-place`, `make eco-route`, `make eco-repair`, `make eco-final`, `make eco-gds` | the ECO to each stage, under build/clover_pva/ |
| `make layout` | the ECO's GDS and the hand-off views (GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode) in build/clover_pva/handoff/ |
| `make equivalence-eco-place`, `make equivalence-eco-final` | prove the ECO's placed and final netlists equal to the RTL |
| `make check-floorplan-eco` | holds the ECO's placed design to the floorplan and scan targets |
| `make own-checks` | scan shift, four-state reset, the memory fault sweep on the final netlist, power ratios, IR drop, clock report, hand-off timing and the revision tie check on the final layout |
| `make handoff-views` | copies the hand-off LEF, Liberty and SDC into handoff/ |
| `make layout-units` | draws runs/layout.png, the cells coloured by unit and the spare clusters ringed |
| `make signoff` | everything from the sources to GDS, the whole sign-off and the own checks |
| `python3 model/gen_cases.py` | writes tests/cases/ from the reference model |

The flow of release 1.0 (`make place`, `make route`, `make final` and the
scripts under flow/ that they run) is kept as it was, and builds a fresh
layout of the current RTL if you call it. Releases are made by the ECO.

Stages rerun when the content of their inputs changes. build/ may be a
link to a folder elsewhere. In r12, `make signoff` on an empty build took
62 minutes while CI and the extra DRC rules ran beside it: the rebuild of
release 1.0, the synthesis and the ECO to GDS and views 4 minutes, the
whole sign-off 41 minutes with six jobs, and the own checks 17 minutes.
The kit's extra DRC rules run apart (signoff/clover_pva_drc_extra.toml).

## Tools

The project needs the installed `signoff` command (the sign-off), the
synthesis, layout, simulation and equivalence tools named in
tools/README.rst, OpenROAD and KLayout for pictures and the GDS, Verilator,
Python 3 with numpy and pytest, Z3 (the ECO's netlist edits are proved
with it), git (`make base` takes release 1.0 from the history), and the
IHP SG13G2 kit in `$PDK_ROOT`.
tools/ holds every command line of the four tools that the team uses.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking testbench |
| model/ | the reference model, its tests and the case generator |
| tests/ | generated case files (cases/), the own checks' harnesses and the planted faults (faults/) |
| constraints/ | SDC by mode: func.sdc, shift.sdc |
| flow/ | floorplan, grid, scan, placement, clock trees, routing, repair and hand-off of release 1.0, and the ECO stages (eco_*.tcl) with their netlist edits (eco/), in OpenROAD commands |
| tools/ | tool command lines, the synthesis script and hooks |
| signoff/ | the sign-off configuration, the locked limits and the extra DRC configuration (no pending list: nothing is open) |
| scripts/ | the project's own checks |
| doc/ | specification, interface, design review, integration notes |
| runs/ | the table of runs, their records and the sign-off figures |
