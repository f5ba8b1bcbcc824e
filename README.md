# Clover-PVA

Clover-PVA is the per-pixel motion-vector assignment engine of a 1080p
60-to-120 Hz frame-rate converter. One engine serves one 1,024-column half
of the picture. It reads previous- and next-frame luma and one vector per
8x8 block, picks four candidates for each flagged block from its 3x3
neighbourhood, scores them per pixel by a 3x3 bidirectional SAD, smooths
the choice with two ICM passes, and sends one 16-bit vector per pixel in
block order, one block every 64 cycles. It is one flat block, `clover_pva`,
on IHP SG13G2 at 100 MHz, with 11 SRAM macros and an AHB-Lite register
file.

![Layout of run r10, cells coloured by unit](runs/layout.png)

The specification is doc/spec.rst, the ports and registers are in
doc/interface.rst, the review of the plan is doc/design_review.rst and the
notes for chip integration are doc/integration.rst.

## Status

The design is **not signed off**: the sign-off's verdict is SIGNOFF OPEN,
with one item on the pending list. The figures below come from the
release run r10 (runs/r09-r10-root-gates.rst): commit `fa2f7ad` built
from a clean checkout with an empty build folder by `make signoff
SIGNOFF_FLAGS=--record`, which ran the flow to GDS and the hand-off
views, the whole sign-off (figures in runs/signoff.csv) and the project's
own checks. `signoff run signoff/clover_pva.toml --release` on that
layout, from commit `e7951d5`, which adds the run's records and
runs/signoff.csv to it, passed 30 checks and failed on mutants alone. The
picture above is of the same layout.

| target | limit | measured (r10) | verdict |
|---|---|---|---|
| throughput, mean cycles a block | 64 | 64.00 | met |
| latency, first vector of a block row | 16 line periods | 14.83 (workload, T = 1,481); checked in every run | met |
| setup slack, slow corner, both modes | 0 ns | +0.926 ns | met |
| hold slack, fast corner, both modes | 0 ns | +0.105 ns | met |
| clock slew at typical | 150 ps | 116 ps | met |
| static IR drop, full load | 1.6 % (2 % at 1.25 x) | 0.060 % (sign-off); 0.096 % at 1.25 x (own check) | met |
| DRC, LVS, routing, antennas | no marker | 0 (main rules; the kit's extra rules did not finish on this layout, see runs/r09-r10-root-gates.rst) | met |
| macro area | at least 2,425,000 um2 | 2,425,702 um2 | met |
| die outline | 6,430,000 to 6,500,000 um2 | 6,499,326 um2 | met |
| planned size | about 30,000 placed cells | 30,428 after placement, 34,458 after trees and repair | met |
| utilization | 52 % at the start on the frozen outline | 51.9 % at the start, 53.4 % routed | met |
| idle power, standard cells | at most 16 % of full load | 12.1 % | met |
| idle power, SRAMs | at most 10 % of full load | 1.2 % (estimate) | met |
| quarter-load block power | at most 40 % of full load | 32.8 % (estimate) | met |
| mutants caught, all modules | 26 of 30 | 25 of 30 | **missed** |
| mutants caught, control | 14 of 20 | 17 of 20 | met |
| coverage | 90 % of lines and branches | 99.4 % and 97.5 % | met |

Power ratios are measured on the weighted 1080p frame that the
specification derives (Power measurement), with extracted wires at the
typical corner. The full load is 21.35 mW there. SRAM and block figures
are estimates, because the kit's SRAM model gives one energy per access.
The sign-off's own power figure, from the whole workload run, is
16.20 mW.

Closed: the specification, interface and review table (33 cases), the
reference model, the RTL with two levels of clock gating, the testbench
(12 sign-off runs, plus a memory fault sweep and bound clock-gate checks
in the project's own bench), constraints of both modes, the flow to GDS on
the fixed outline, the hand-off views (committed in handoff/ and compared
by the sign-off), scan (eight chains, shift simulation passing), the
three power targets, and every sign-off check but mutants.

Open: the mutant check over all modules catches 25 of 30, one short of
the bar, and stands in signoff/pending with its cause. Every survivor is a
power-only enable term or a register without reset whose stale value no
port shows, and the sign-off proved none of them equivalent on this
design. Because of that row, `signoff run --release`, which allows nothing
open, gives SIGNOFF FAIL. The cases that no run reaches are listed in
tb/README.rst.

The sign-off's planned size (`cells` = 60,000) is a ceiling at twice the
estimate of 30,000 placed cells. The floorplan check holds the placed
design to that estimate within 20 %. Since the frozen RTL the die is fixed
at 3,705.6 x 1,753.9 um, and each run reports the utilization that
results.

## Building and testing

The test command is `make test`. It runs the model's tests, the check of
the generated cases, the sign-off's function checks (lock, design, bench,
coverage, mutants), the flow through placement, the equivalence of the
placed netlist with the RTL, the early sign-off of the placed design's
constraints, and the floorplan check, and ends with a pass and fail count.
CI runs it through .ci/run.

| command | what it does |
|---|---|
| `make bench` | every testbench run in Verilator |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | the flow to each stage, under build/clover_pva/ |
| `make layout` | GDS and the hand-off views (GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode) in build/clover_pva/handoff/ |
| `make equivalence` | proves the synthesized, placed and final netlists equal to the RTL |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make own-checks` | scan shift, four-state reset, the memory fault sweep on the final netlist, power ratios, IR drop, clock report and hand-off timing on the final layout |
| `make handoff-views` | copies the hand-off LEF, Liberty and SDC into handoff/ |
| `make layout-units` | draws runs/layout.png, the cells coloured by unit |
| `make signoff` | everything from the sources to GDS, the whole sign-off and the own checks |
| `python3 model/gen_cases.py` | writes tests/cases/ from the reference model |

Stages rerun when the content of their inputs changes. build/ may be a
link to a folder elsewhere. The whole flow takes about seven minutes and
the whole sign-off about 30 minutes on eight threads. The kit's extra DRC
rules run apart (signoff/clover_pva_drc_extra.toml) and take over an hour.

## Tools

The project needs the installed `signoff` command (the sign-off), the
synthesis, layout, simulation and equivalence tools named in
tools/README.rst, OpenROAD and KLayout for pictures and the GDS, Verilator,
Python 3 with numpy and pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.
tools/ holds every command line of the four tools that the team uses.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking testbench |
| model/ | the reference model, its tests and the case generator |
| tests/ | generated case files (cases/) and the own checks' harnesses |
| constraints/ | SDC by mode: func.sdc, shift.sdc |
| flow/ | floorplan, grid, scan, placement, clock trees, routing, repair and hand-off, in OpenROAD commands |
| tools/ | tool command lines, the synthesis script and hooks |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| scripts/ | the project's own checks |
| doc/ | specification, interface, design review, integration notes |
| runs/ | the table of runs, their records and the sign-off figures |
