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

![Routed layout](runs/layout.png)

The specification is doc/spec.rst, the ports and registers are in
doc/interface.rst, the review of the plan is doc/design_review.rst and the
notes for chip integration are doc/integration.rst.

## Status

The design is **not signed off**. The RTL is frozen at commit `c44933f`.
The figures below come from run r08 (runs/r08-frozen.rst): the frozen RTL
built with the flow of commit `35cc173` from a clean checkout to GDS, the
whole sign-off (`signoff run`, with `--record`, figures in
runs/signoff.csv) and the project's own checks. Its verdict was SIGNOFF
FAIL on the mutant check alone; with that item listed in signoff/pending
the verdict is SIGNOFF OPEN.

| target | limit | measured (r08) | verdict |
|---|---|---|---|
| throughput, mean cycles a block | 64 | 64.00 | met |
| latency, first vector of a block row | 16 line periods | 14.83 (workload, T = 1,481); checked in every run | met |
| setup slack, slow corner, both modes | 0 ns | +1.284 ns | met |
| hold slack, fast corner, both modes | 0 ns | +0.047 ns | met |
| clock slew at typical | 150 ps | 122 ps | met |
| static IR drop, full load | 1.6 % (2 % at 1.25 x) | 0.073 % (sign-off); 0.09 % at 1.25 x (own check) | met |
| DRC, LVS, routing, antennas | no marker | 0 | met |
| macro area | at least 2,425,000 um2 | 2,425,702 um2 | met |
| planned size | about 30,000 placed cells | 30,492 after placement, 33,741 after trees and repair | met |
| die outline | 6,430,000 to 6,500,000 um2 | 6,499,330 um2 | met |
| starting utilization | 52 % at the frozen RTL, fixed die after | 51.9 % | met |
| idle power, standard cells | at most 16 % of full load | 26.7 % | **missed** |
| idle power, SRAMs | at most 10 % of full load | 9.1 % (estimate) | met |
| quarter-load block power | at most 40 % of full load | 42.8 % (estimate) | **missed** |
| mutants caught, all modules | 26 of 30 | 25 of 30 | **missed** |
| coverage | 90 % of lines and branches | 99.3 % and 97.4 % | met |

Power at the workload is 19.0 mW at the typical corner. SRAM power figures
are estimates, because the kit's SRAM model gives one energy per access.

Closed: the specification and review table, the reference model, the RTL
and its freeze, the testbench (12 runs, all passing), constraints of both
modes, the flow to GDS and hand-off views, scan (eight chains, shift
simulation passing), and every sign-off check but mutants.

Open, each in signoff/pending with its figure and cause: idle
standard-cell power and quarter-load power, which three rounds of clock
gating brought from 59 % and 53 % to 26.7 % and 42.8 % (runs r06 to r08),
and one mutant short of the bar, whose survivors change no port by reading.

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
| `make own-checks` | scan shift, four-state reset, power ratios, IR drop and clock report on the final layout |
| `make signoff` | everything from the sources to GDS, the whole sign-off and the own checks |
| `python3 model/gen_cases.py` | writes tests/cases/ from the reference model |

Stages rerun when the content of their inputs changes. build/ may be a
link to a folder elsewhere. The whole flow takes about seven minutes and
the whole sign-off about 25 minutes on eight threads.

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
