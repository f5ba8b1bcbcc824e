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

![Layout of release 1.6 (run r21), cells coloured by unit, spare-cell clusters ringed](runs/layout.png)

The specification, the interface (ports and registers), the design review
and the integration notes are in doc/, the testbench's guide in tb/, and
the runs, with a record of each, in runs/.

## Status

Release 1.6 passes the sign-off but is **not signed off in full** (run
r21, commit `1a5ff2c`, figures below from that run): `make signoff
SIGNOFF_FLAGS=--release` from a clean clone gave SIGNOFF PASS with 33
checks passed, faults 16 of 16, record 17 of 17 and the frozen check
against release 1.5, but the own checks passed 10 of 11. The routed
layout holds 37,166 standard cells, over the 36,000 that the own check
`check-layout` allows (signoff/pending). It is a new layout of every layer on a 2.2:1 die, with three
design faults mended in the RTL:

- An `in_vec_sof` sampled after the edge that samples `in_luma_sof` is
  late and starts nothing, and the frame loses rows 0 and 1 only (the
  specification, Frame starts and errors). Before, a late start left the
  next frame's rows misplaced.
- Each `in_vec_sol` starts the earliest row whose deadline has not
  passed, so a lost or extra mark damages one row (the specification,
  Block vector stream). Before, every later row of the frame was lost.
- A memory test start written during a core reset, or pending when
  `rst_n` falls, starts nothing (the specification, Clocking and resets).

Closed: each fault has a testbench run that fails on the RTL before its
mend and passes after it (`late_start`, `late_start_edges`, `row_marks`
and the `bist` run's starts during a core reset). The die is 3,775.68 x
1,716.12 um, 2.2001:1, and the floorplan check holds the ratio. Every pin
keeps its edge and order from release 1.5 and moves with the middle of
its edge, so release 1.6 is not a drop-in for releases 1.0 to 1.5 (the
integration notes, Telling the releases apart). CI proves the placed
netlist equal to the RTL. The specification and interface now give the
latency derivation, the deadline and frame start edges, the FRAME_HEIGHT
clamp, ERROR's read edge, `bist_start`'s shortest levels and the
settings transfers' longest times.

Open: the routed layout's cell count above (31,811 after detailed
placement, where the specification counts the planned size, so the
floorplan check in CI passes). The idle and pass-through standard-cell
power ratios meet 16 % on the measured 1080p60 frame (15.85 % and
15.96 %), but weighted from 1,481-cycle lines they read 16.01 % and
16.16 %. The sign-off's bench sees the ports alone, so its mutant count
(27 of 30, 18 of 20) rests on the project's own checks for the
survivors, as before (testbench guide, Mutants). The second mutant draw
(`--seed 2`) was not run again on the mended RTL. ID and REVISION read
as in releases 1.2 to 1.5, so firmware cannot tell release 1.6 apart;
its views and checksums can. The r21 record lists what failed or went
unchecked.

Releases 1.5 (`f8a1114`, r20), 1.4 (`aaae3a0`, r18), 1.3 (`6da398b`,
r15), 1.2 (`9a84da3`, r13), 1.1 (`4720901`, r12) and 1.0 (`a37aebb`, r11)
stay buildable (`make base`). The ECO of release 1.1 and the metal-only
change of release 1.2 are scripts of those commits, which `make base`
runs in their own trees.

| target | limit | release 1.6 (r21) | release 1.5 (r20) | verdict |
|---|---|---|---|---|
| `clk` period, slow corner | at most 8.0 ns | 8.0 ns | 8.0 ns | met |
| setup slack, slow corner, both modes | 0 ns | +0.164 ns | +0.080 ns | met |
| hold slack, fast corner, both modes | 0 ns | +0.106 ns | +0.080 ns | met |
| setup slack at 10.0 ns (100 MHz grade) | 0 ns | +2.16 ns | +2.08 ns | met |
| workload power, sign-off | at most 16.4 mW | 16.06 mW | 16.04 mW | met |
| throughput, cycles a block | 64 | 64.00 | 64.00 | met |
| latency, 1,481-cycle lines | 16 line periods | 14.83 | 14.83 | met |
| latency, 1080p60 lines at 125 MHz | 16 line periods | 14.66 | 14.66 | met |
| static IR drop, 1.25 x full load | 2 % | 0.092 % and 0.085 % | 0.081 % and 0.084 % | met |
| DRC, LVS, routing, antennas | no marker | 0 | 0 | met |
| outline | 2.2:1, long east-west | 2.2001:1 (3,775.68 x 1,716.12 um) | 2.113:1 | met |
| utilization | 52 % at the start | 52.4 % at the start, 54.3 % routed | 53.9 % routed | met |
| placed cells (own check) | 36,000 after routing | 37,166 (31,811 placed) | 35,722 | missed |
| idle power, standard cells | at most 16 % | 15.85 % | 15.57 % | met |
| idle power, SRAMs | at most 10 % | 2.35 % (estimate) | 2.35 % | met |
| quarter-load block power | at most 40 % | 38.07 % (estimate) | 37.93 % | met |
| pass-through, standard cells | at most 16 % | 15.96 % | 15.69 % | met |
| pass-through, SRAMs | at most 10 % | 2.42 % (estimate) | 2.42 % | met |
| idle / quarter power at 100 MHz | 16 % / 40 % | 14.68 % / 36.67 % | 14.51 % / 36.59 % (at `f29dde7`) | met |
| mutants caught, sign-off | 26 of 30, 14 of 20 | 27, 18 | 26, 17 | met |
| mutants caught, with own checks | | 30 + 1 equivalent, 19 + 1 equivalent and 1 argued | 29 + 1 equivalent, 19 + 1 | |
| second draw (`--seed 2`), sign-off | 26 of 30, 14 of 20 | not run | 27, 15 | |
| coverage | 90 % of lines and branches | 99.6 % and 97.8 % | 99.5 % and 97.7 % | met |
| frozen against release 1.5 | ports and pin order | no change | | met |

The power ratios and the full load come from the own power check, on the
1080p60 frame at the signed clock measured by parts (Power measurement in
the specification), at the typical corner with extracted wires. SRAM and
block figures are estimates, because the kit's SRAM model gives one
energy per access. The 100 MHz figures (`make grade-100` and `make
power-100`) were measured on the working build of the same commit, whose
layout files equal r21's by checksum.

## Building and testing

The test command is `make test`: the model's tests, the case check, the
sign-off's function checks, a short run of the 1080p60 lines, the runs of
late frame starts and row marks, the rebuild of every release (`make
base`, beside the other steps), and the flow through detailed placement,
whose netlist is proved equal to the RTL, with the floorplan, revision tie
and early sign-off checks. CI runs it through .ci/run (782 s on a clean clone with an empty home folder for commit `8f288e0`, whose tested files are those of this README's commit, on an otherwise idle machine).

| command | what it does |
|---|---|
| `make bench` | every testbench run in Verilator |
| `make layout` | the flow to the GDS and the hand-off views |
| `make signoff` | everything from the sources, the whole sign-off and the own checks |
| `make own-checks` | the project's own checks on the final layout |
| `make grade-100`, `make power-100` | timing, and power and IR drop, at 10.0 ns |
| `make base` | release 1.5 from `f8a1114`, then every earlier release in its tree |

build/ may be a link to a folder elsewhere.

## Tools

The project needs the installed `signoff` command (the sign-off), the
synthesis, layout, simulation and equivalence tools named in
tools/README.rst, OpenROAD and KLayout, Verilator, Python 3 with numpy
and pytest, git (a full clone: `make base` reads the history), and the
IHP SG13G2 kit in `$PDK_ROOT`.
