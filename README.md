# Clover-PVA

Clover-PVA is the per-pixel motion-vector assignment engine of a 1080p
60-to-120 Hz frame-rate converter. One engine serves one 1,024-column half
of the picture. It reads previous- and next-frame luma and one vector per
8x8 block, picks four candidates for each flagged block from its 3x3
neighbourhood, scores them per pixel by a 3x3 bidirectional SAD, smooths
the choice with two ICM passes, and sends one 16-bit vector per pixel,
one block every 64 cycles. It is one flat block, `clover_pva`, on IHP
SG13G2 at 100 MHz, with 11 SRAM macros and an AHB-Lite register file.

![Layout of release 1.3 (run r15), cells coloured by unit, spare-cell clusters ringed](runs/layout.png)

The specification is doc/spec.rst, the ports and registers are in
doc/interface.rst, the design reviews are in doc/design_review.rst, the
notes for chip integration are in doc/integration.rst, and the history of
releases and runs is in runs/runs.rst.

## Status

Release 1.3 is **signed off** from commit `6da398b` (run r15,
runs/r15-release.rst; figures below from that run). It is a new layout of
every layer, made by the full flow from RTL that draws less power, and a
drop-in for release 1.2: the same pins, pin order and outline (the
sign-off's frozen check against release 1.2's rebuilt layout passes),
function, registers and ID. Sign-off's workload power is 12.52 mW,
22.8 % below release 1.2's 16.23 mW, against a goal of 13.8 mW. The
measures are in run r14 (runs/r14-power-breakdown.rst): the line buffers
serve a read from the word that they read last, a lane skips a candidate
that repeats an earlier one, the row root clocks fewer counters, the
smoother keeps its record window in a ring, and the input stage writes
each pixel into its own byte.

Closed: the power breakdown of release 1.2 and the plan (r14), its review
(cases 56 to 63), the specification, RTL, layout and sign-off of release
1.3; `make signoff SIGNOFF_FLAGS=--record` from a clean checkout gave
SIGNOFF PASS (32 checks, the power goal and the frozen check among them)
and every own check passed (8 of 8); `signoff run
signoff/clover_pva.toml --release` then gave SIGNOFF PASS (33 checks,
nothing pending) from `a2d918a`, which adds only the renewed
runs/signoff.csv. The kit's extra DRC rules, which run apart
(signoff/clover_pva_drc_extra.toml), found no marker on the release
geometry (862 rules, runs/r15-release.rst).

Open: nothing on the sign-off's pending lists. What stays weak is in
runs/r15-release.rst and tb/README.rst: seven mutants survive (26 of 30
over all modules, exactly the bar), one of them new in the packer and
visible only in power; hold slack fell to 76 ps; the views' `clk` arcs are
up to 0.15 ns later, so a chip balanced to release 1.2 must be balanced
again; the revision tie cells stand up to 127 um from their read
registers; the quarter-load ratio rose to 35.7 % of its 40 % limit; and
the SRAM savings rest on the kit's model of one energy per access.
Releases 1.2 (`9a84da3`, r13), 1.1 (`4720901`, r12) and 1.0 (`a37aebb`,
r11) stay buildable from their commits (`make base`).

| target | limit | release 1.3 (r15) | release 1.2 (r13) | verdict |
|---|---|---|---|---|
| workload power, sign-off (`power_mw`) | at most 13.8 mW | 12.52 mW | 16.23 mW | met |
| full load, own check (frame-weighted) | not bound | 16.01 mW | 21.38 mW | 25 % less |
| throughput, mean cycles a block | 64 | 64.00 | 64.00 | met |
| latency, first vector of a block row | 16 line periods | 14.83 | 14.83 | met |
| setup slack, slow corner, both modes | 0 ns | +1.149 ns | +0.879 ns | met |
| hold slack, fast corner, both modes | 0 ns | +0.076 ns | +0.105 ns | met |
| clock slew at typical | 150 ps | 119 ps | 116 ps | met |
| clock skew, `clk` | not bound | 0.271 ns | 0.281 ns | |
| static IR drop, full load | 1.6 % (2 % at 1.25 x) | 0.051 %; 0.081 % at 1.25 x | 0.060 %; 0.096 % | met |
| DRC, LVS, routing, antennas | no marker | 0 | 0 | met |
| macro area | at least 2,425,000 um2 | 2,425,702 um2 | the same | met |
| die outline | 6,430,000 to 6,500,000 um2 | 6,499,326 um2 | the same | met |
| planned size | about 30,000 placed cells | 35,958 | 34,883 | met |
| utilization | 52 % at the start | 53.9 % routed | 53.5 % | met |
| idle power, standard cells | at most 16 % of full load | 13.16 % | 12.25 % | met |
| idle power, SRAMs | at most 10 % of full load | 2.35 % (estimate) | 1.17 % | met |
| quarter-load block power | at most 40 % of full load | 35.72 % (estimate) | 32.86 % | met |
| pass-through frame, standard cells | at most 16 % of full load | 13.29 % | 12.37 % | met |
| pass-through frame, SRAMs | at most 10 % of full load | 2.42 % (estimate) | 1.20 % | met |
| mutants caught, all modules | 26 of 30 | 26 of 30 | 26 of 30 | met |
| mutants caught, control | 14 of 20 | 17 of 20 | 17 of 20 | met |
| coverage | 90 % of lines and branches | 99.5 % and 97.7 % | 99.5 % and 97.6 % | met |
| drop-in for release 1.2 (frozen check) | pins, pin order and outline kept | kept | | met |

Sign-off's power figure is the mean of the whole workload run. The full
load and the ratios come from the project's own power check, on the
1080p frame that the specification derives (Power measurement), with
extracted wires at the typical corner. SRAM and block figures are
estimates, because the kit's SRAM model gives one energy per access.

## Building and testing

The test command is `make test`. It runs the model's tests, the check of
the generated cases, the sign-off's function checks (lock, design, bench,
coverage, mutants), the rebuild of release 1.2 (which rebuilds 1.1 and
1.0 in turn), and the flow of the current RTL through synthesis, spare
cells and detailed placement with the equivalence of the synthesized
netlist, the floorplan and revision tie checks and the early sign-off of
the placed design. CI runs it through .ci/run (891 s on a clean clone with an empty home folder for commit `e0da1db`, whose design and flow files are those of `6da398b`).

| command | what it does |
|---|---|
| `make bench` | every testbench run in Verilator |
| `make synth`, `make place`, `make route`, `make layout` | the flow to each stage, under build/clover_pva/; `make layout` ends with the GDS and the hand-off views |
| `make signoff` | everything from the sources to GDS, the whole sign-off and the own checks |
| `make own-checks` | scan shift, four-state reset, memory faults, power ratios, IR drop, clock report, hand-off timing and revision ties on the final layout |
| `make base` | release 1.2's layout, rebuilt from commit `9a84da3` in build/base/tree/ (the frozen check's reference) |
| `make handoff-views`, `make layout-units` | copy the hand-off views into handoff/; draw runs/layout.png |
| `make spare-query QUERY_REGISTER=...` | the free spare cells, clock leaf and reset net nearest a register |
| `scripts/power_breakdown` | a layout's power by unit, kind and register group |

Stages rerun when the content of their inputs changes. build/ may be a
link to a folder elsewhere.

## Tools

The project needs the installed `signoff` command (the sign-off), the
synthesis, layout, simulation and equivalence tools named in
tools/README.rst, OpenROAD and KLayout for pictures and the GDS, Verilator,
Python 3 with numpy and pytest, git (`make base` takes earlier releases
from the history, so the clone must not be shallow), and the IHP SG13G2
kit in `$PDK_ROOT`. tools/ holds every command line of the four tools.
