# Clover-PVA

Clover-PVA is the per-pixel motion-vector assignment engine of a 1080p
60-to-120 Hz frame-rate converter. One engine serves one 1,024-column half
of the picture. It reads previous- and next-frame luma and one vector per
8x8 block, picks four candidates for each flagged block from its 3x3
neighbourhood, scores them per pixel by a 3x3 bidirectional SAD, smooths
the choice with two ICM passes, and sends one 16-bit vector per pixel,
one block every 64 cycles. It is one flat block, `clover_pva`, on IHP
SG13G2 at 125 MHz (or 100 MHz), with 11 SRAM macros and an AHB-Lite
register file.

![Layout of release 1.4 (run r18), cells coloured by unit, spare-cell clusters ringed](runs/layout.png)

The Clover-PVA specification, the Clover-PVA interface (ports and
registers), the design review and the integration notes are in doc/, and
the history of releases and runs, with a record of each, is in runs/.

## Status

Release 1.4, the 125 MHz speed grade, is **signed off** from commit
`aaae3a0` (run r18 and its release record; figures below from that run).
`clk` is signed off at 8.0 ns at the slow corner, and the same layout
passes every timing item at 10.0 ns, so it is also a drop-in for release
1.3 at 100 MHz. It is a new layout of every layer, made by the full flow
from release 1.3's RTL, with the same pins, pin order and outline (the
sign-off's frozen check against release 1.3's rebuilt layout passes),
function, registers and ID. The one class of path that failed at 8.0 ns,
the line buffers' read into their capture registers (run r16), is met by
clocking the eight line buffers 0.64 to 0.73 ns ahead of their capture
registers (the SRAM clock lead in the specification). No RTL changed.
Sign-off's workload power is 16.04 mW at 125 MHz against a goal of
16.4 mW, 2.5 % above release 1.3's 12.52 mW scaled to 125 MHz, and the
workload's energy rose 2.9 %.

Closed: the path classes at 8.0 ns and the plan (r16, r16b), its review
(cases 64 to 74), the specification, constraints and flow of the grade,
its layout and sign-off. `make signoff SIGNOFF_FLAGS=--record` from a
clean checkout of `aaae3a0` gave SIGNOFF PASS (32 checks, the period and
power goals and the frozen check among them) and every own check passed (8
of 8). `signoff run signoff/clover_pva.toml --release` then gave
SIGNOFF PASS (33 checks, nothing pending) on the same build. The timing-only sign-off at 10.0 ns (`make grade-100`)
passed its 7 checks, and the kit's extra DRC rules, which run apart
(signoff/clover_pva_drc_extra.toml), found no marker on the release
geometry (862 rules). The power ratio and IR drop checks weigh the 1080p60
frame at the signed clock. The revision tie cells now stand at most 18.4
um from their read registers (127 um in release 1.3, whose legalizer moved
the registers out of the north channel's partial blockages after the cells
were placed).

Open: nothing on the sign-off's pending lists. Design review case 67, a
testbench run at 8.0 ns with lines of 1,852 cycles, stays open, because
the testbench is locked in this release. What stays weak is in the r18
release record and the testbench's own notes (Clover-PVA testbench):

- the setup margin is 80 ps, on a line buffer's read, and hold is 80 ps,
  on a scan shift path
- the idle and pass-through standard-cell ratios stand 0.27 and 0.11
  points under their limit of 16 % at 125 MHz
- the views' `clk` arcs moved (the earliest pin is now a led line buffer,
  0.34 ns earlier, and the latest register 0.27 ns later), so a chip
  balanced to release 1.3 must be balanced again
- four of 30 mutants survive over all modules (26 caught, exactly the bar)
  and three of 20 in control, one of them in the packer and visible only
  in power, and the held-address gate lies outside the testbench's
  unit-gate rules, both left for the next change that opens the locked
  testbench
- the power of the layout at 100 MHz was not measured, and the timing-only
  run at 10.0 ns leaves out the sign-off's `sdc` check, whose target item
  holds `clk` to 8.0 ns
- the SRAM figures rest on the kit's model of one energy per access

Releases 1.3 (`6da398b`, r15), 1.2 (`9a84da3`, r13), 1.1 (`4720901`, r12)
and 1.0 (`a37aebb`, r11) stay buildable from their commits (`make base`).

| target | limit | release 1.4 (r18) | release 1.3 (r15) | verdict |
|---|---|---|---|---|
| `clk` period, slow corner (`period_ns`) | at most 8.0 ns | 8.0 ns | 10.0 ns | met |
| setup slack at 8.0 ns, slow corner, both modes | 0 ns | +0.080 ns | | met |
| hold slack, fast corner, both modes | 0 ns | +0.080 ns | +0.076 ns | met |
| setup slack at 10.0 ns (drop-in) | 0 ns | +2.08 ns | +1.149 ns | met |
| workload power, sign-off (`power_mw`) | at most 16.4 mW | 16.04 mW at 125 MHz | 12.52 mW at 100 MHz | met |
| workload energy (`workload_energy_nj`) | not bound | 23,585 nJ | 22,916 nJ | +2.9 % |
| full load, own check (1080p60 frame) | not bound | 16.67 mW | 16.01 mW | |
| throughput, mean cycles a block | 64 | 64.00 | 64.00 | met |
| latency, first vector of a block row | 16 line periods | 14.83 | 14.83 | met |
| clock slew at typical | 150 ps | 119 ps | 119 ps | met |
| clock skew, `clk` | not bound | 0.270 ns | 0.271 ns | |
| line buffers' clock lead | not bound | 0.64 to 0.73 ns | none | |
| static IR drop, full load | 1.6 % (2 % at 1.25 x) | 0.066 % (sign-off); 0.068 % and 0.085 % at 1.25 x (own check) | 0.051 %; 0.081 % at 1.25 x | met |
| DRC, LVS, routing, antennas | no marker | 0 | 0 | met |
| macro area | at least 2,425,000 um2 | 2,425,702 um2 | the same | met |
| die outline | 6,430,000 to 6,500,000 um2 | 6,499,326 um2 | the same | met |
| planned size | about 30,000 placed cells | 35,722 | 35,958 | met |
| utilization | 52 % at the start | 53.9 % routed | 53.9 % | met |
| idle power, standard cells | at most 16 % of full load | 15.73 % | 13.16 % | met |
| idle power, SRAMs | at most 10 % of full load | 2.35 % (estimate) | 2.35 % | met |
| quarter-load block power | at most 40 % of full load | 37.34 % (estimate) | 35.72 % | met |
| pass-through frame, standard cells | at most 16 % of full load | 15.89 % | 13.29 % | met |
| pass-through frame, SRAMs | at most 10 % of full load | 2.42 % (estimate) | 2.42 % | met |
| mutants caught, all modules | 26 of 30 | 26 of 30 | 26 of 30 | met |
| mutants caught, control | 14 of 20 | 17 of 20 | 17 of 20 | met |
| coverage | 90 % of lines and branches | 99.5 % and 97.7 % | 99.5 % and 97.7 % | met |
| drop-in for release 1.3 (frozen check) | pins, pin order and outline kept | kept | | met |

Sign-off's power figure is the mean of the whole workload run. The full
load and the ratios come from the project's own power check, on the
1080p60 frame at the signed clock that the specification derives (Power
measurement), with extracted wires at the typical corner. Release 1.3's
ratios were taken at 100 MHz, where the frame's lines are the bench's
1,481 cycles. SRAM and block figures are estimates, because the kit's
SRAM model gives one energy per access.

## Building and testing

The test command is `make test`. It runs the model's tests, the check of
the generated cases, the sign-off's function checks (lock, design, bench,
coverage, mutants), the rebuild of release 1.3 and, in its tree, of
releases 1.2, 1.1 and 1.0 (`make base`), and the flow of the current RTL
through synthesis, spare cells and detailed placement with the
equivalence of the synthesized netlist, the floorplan and revision tie
checks and the early sign-off of the placed design. CI runs `make test`
through .ci/run (686 s on a clean clone with an empty home folder for
commit `de6c83b`, whose design, flow and script files are those of the
release).

| command | what it does |
|---|---|
| `make bench` | every testbench run in Verilator |
| `make synth`, `make place`, `make route`, `make layout` | the flow to each stage, under build/clover_pva/; `make layout` ends with the GDS and the hand-off views |
| `make signoff` | everything from the sources to GDS, the whole sign-off and the own checks |
| `make own-checks` | scan shift, four-state reset, memory faults, power ratios, IR drop, clock report, hand-off timing and revision ties on the final layout |
| `make base` | release 1.3's layout, rebuilt from commit `6da398b` in build/base/tree/ (the frozen check's reference), then releases 1.2, 1.1 and 1.0 in its tree |
| `make grade-100` | the timing items of the sign-off with `clk` at 10.0 ns on the same layout (the 100 MHz drop-in) |
| `make final-classes` | every endpoint's slack and each SRAM's clock lead on the final layout, for `scripts/path_classes` |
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
