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

![Layout of release 1.0 (runs r10 and r11, one layout), cells coloured by unit](runs/layout.png)

The specification is doc/spec.rst, the ports and registers are in
doc/interface.rst, the review of the plan is doc/design_review.rst and the
notes for chip integration are doc/integration.rst.

## Status

Release 1.0 is **signed off**: `signoff run signoff/clover_pva.toml
--release` gives SIGNOFF PASS (31 checks passed, nothing pending). The
figures below come from the release run r11 (runs/r11-release.rst):
commit `a37aebb` built from a clean checkout with an empty build folder
by `make signoff SIGNOFF_FLAGS=--record`, which ran the flow to GDS and
the hand-off views, the whole sign-off (SIGNOFF PASS, 30 checks passed;
figures in runs/signoff.csv) and the project's own checks (7 of 7
passed). The `--release` run followed from the same checkout on that
layout. r11 rebuilt the layout of r10 to the byte (DEF, netlist and
parasitics), and the picture above is of that layout. Release 1.0 is
commit `a37aebb`; the commits after it add r11's records and
documents, and change no design, bench, constraint or flow file.

| target | limit | measured (r11) | verdict |
|---|---|---|---|
| throughput, mean cycles a block | 64 | 64.00 | met |
| latency, first vector of a block row | 16 line periods | 14.83 (workload, T = 1,481); checked in every run | met |
| setup slack, slow corner, both modes | 0 ns | +0.926 ns | met |
| hold slack, fast corner, both modes | 0 ns | +0.105 ns | met |
| clock slew at typical | 150 ps | 116 ps | met |
| static IR drop, full load | 1.6 % (2 % at 1.25 x) | 0.060 % (sign-off); 0.096 % at 1.25 x (own check) | met |
| DRC, LVS, routing, antennas | no marker | 0; the kit's extra rules, run apart on the same geometry, 0 (runs/r11-release.rst) | met |
| macro area | at least 2,425,000 um2 | 2,425,702 um2 | met |
| die outline | 6,430,000 to 6,500,000 um2 | 6,499,326 um2 | met |
| planned size | about 30,000 placed cells | 30,428 after placement, 34,458 after trees and repair | met |
| utilization | 52 % at the start on the frozen outline | 51.9 % at the start, 53.4 % routed | met |
| idle power, standard cells | at most 16 % of full load | 12.1 % | met |
| idle power, SRAMs | at most 10 % of full load | 1.2 % (estimate) | met |
| quarter-load block power | at most 40 % of full load | 32.8 % (estimate) | met |
| mutants caught, all modules | 26 of 30 | 26 of 30 | met |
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
three power targets, every sign-off check including the release bars,
and the kit's extra DRC rules on the release geometry.

Open: nothing on the sign-off's pending list. What stays weak is listed
in tb/README.rst: seven mutants survive within both bars (four of 30 over
all modules, three of 20 in control logic), each a power-only enable term
or a register without reset whose stale value no port shows, and a few
cases that no run reaches. The release record (runs/r11-release.rst)
lists the minor items left as they are: the GDS carries its write time,
the sign-off's bench runs take 40 to 43 s against its advice of 40 s, a
four-state simulator warning on two sequencer signals declared after
their first use, and timing views whose clock insertion delays read
lower than the clock report's arrivals.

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
link to a folder elsewhere. In r11, `make signoff` on an empty build took
39 minutes: the flow to GDS and views 3 minutes on four threads, the
whole sign-off 25 minutes with six jobs, and the own checks 12 minutes.
The kit's extra DRC rules run apart (signoff/clover_pva_drc_extra.toml)
and took 55 minutes on r09's GDS.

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
| signoff/ | the sign-off configuration, the locked limits and the extra DRC configuration (no pending list: nothing is open) |
| scripts/ | the project's own checks |
| doc/ | specification, interface, design review, integration notes |
| runs/ | the table of runs, their records and the sign-off figures |
