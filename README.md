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

![Layout of release 1.7 (run r22), cells coloured by unit, spare-cell clusters ringed](runs/layout.png)

The specification, the interface (ports and registers), the design review
and the integration notes are in doc/, the testbench's guide in tb/, and
the runs, with a record of each, in runs/.

## Status

Release 1.7 passes the sign-off but is **not signed off in full** (run
r22, commit `9c4c8fc`, figures below from that run): `make signoff
SIGNOFF_FLAGS=--release` from a clean clone gave SIGNOFF PASS with 33
checks passed, faults 16 of 16, record 17 of 17 and the frozen check
against release 1.6 (4 of 4), but the own checks passed 10 of 11. The
routed layout holds 36,380 standard cells, over the 36,000 that the own
check `check-layout` allows (signoff/pending). It is a new layout of
release 1.6's design on the same die, pins and taps, with one design
fault mended in the RTL:

- A core reset that cut a settings handshake after the core's
  acknowledge, before the fabric had seen it, could let the fabric start
  its next transfer while the core still held the old request, and the
  design's assertions `start_clear` and `copy_held` failed. The fabric now
  starts no transfer for three `hclk` edges after its request falls (the
  specification, Clocking and resets). The core can still copy the same,
  unchanged transfer register a second time after such a reset, which the
  specification shows to be harmless.

Closed: the fault has a testbench run, `settings_core_reset`, that fails
on the RTL before the mend and passes after it, with 5,161 cuts at eight
`hclk` phases. The longest settings transfer times of the interface
(Settings transfers) are unchanged, but for one case: a core reset that
falls while the core acknowledges a transfer must last 120 ns, not ten
`clk` cycles, for the reload to come at its usual time. Release 1.7 keeps release 1.6's
ports, pin shapes, pin order and outline, which the frozen check holds,
so it is a drop-in for release 1.6 (the integration notes, Telling the
releases apart). The specification now says which vectors a late mark
drops and what a frame that ends before its last row's deadline does to
the next frame, and the limits' die area comment gives the 2.2:1 die.

Open: the routed layout's cell count above (31,709 after detailed
placement, where the specification counts the planned size, so the
floorplan check in CI passes). The idle and pass-through standard-cell
power ratios meet 16 % on the measured 1080p60 frame (15.68 % and
15.80 %), and weighted from 1,481-cycle lines they read 15.85 % and
16.00 %. The sign-off's bench sees the ports
alone, so its mutant counts (27 of 30 and 18 of 20, and 27 of 30 and 16
of 20 in the second draw) rest on the project's own checks for the
survivors (testbench guide, Mutants). The error event crossing has the
same shape as the mended fault after a core reset, but no error can
arise in the two cycles that it would need; this is argued from the RTL
and not tested (r22 record). ID and REVISION read as in releases 1.2 to
1.6, so firmware cannot tell release 1.7 apart; its views and checksums
can. The r22 record lists what failed or went unchecked.

Releases 1.6 (`1a5ff2c`, r21), 1.5 (`f8a1114`, r20), 1.4 (`aaae3a0`,
r18), 1.3 (`6da398b`, r15), 1.2 (`9a84da3`, r13), 1.1 (`4720901`, r12)
and 1.0 (`a37aebb`, r11) stay buildable (`make base`). The ECO of
release 1.1 and the metal-only change of release 1.2 are scripts of
those commits, which `make base` runs in their own trees.

| target | limit | release 1.7 (r22) | release 1.6 (r21) | verdict |
|---|---|---|---|---|
| `clk` period, slow corner | at most 8.0 ns | 8.0 ns | 8.0 ns | met |
| setup slack, slow corner, both modes | 0 ns | +0.184 ns | +0.164 ns | met |
| hold slack, fast corner, both modes | 0 ns | +0.101 ns | +0.106 ns | met |
| setup slack at 10.0 ns (100 MHz grade) | 0 ns | +2.18 ns | +2.16 ns | met |
| workload power, sign-off | at most 16.4 mW | 16.17 mW | 16.06 mW | met |
| throughput, cycles a block | 64 | 64.00 | 64.00 | met |
| latency, 1,481-cycle lines | 16 line periods | 14.83 | 14.83 | met |
| latency, 1080p60 lines at 125 MHz | 16 line periods | 14.66 | 14.66 | met |
| static IR drop, 1.25 x full load | 2 % | 0.093 % and 0.087 % | 0.092 % and 0.085 % | met |
| DRC, LVS, routing, antennas | no marker | 0 (and 0 of the kit's 862 extra rules) | 0 | met |
| outline | 2.2:1, long east-west | 2.2001:1 (3,775.68 x 1,716.12 um) | 2.2001:1 | met |
| utilization | 52 % at the start | 52.4 % at the start, 54.2 % routed | 54.3 % routed | met |
| placed cells (own check) | 36,000 after routing | 36,380 (31,709 placed) | 37,166 (31,811 placed) | missed |
| idle power, standard cells | at most 16 % | 15.68 % | 15.85 % | met |
| idle power, SRAMs | at most 10 % | 2.35 % (estimate) | 2.35 % | met |
| quarter-load block power | at most 40 % | 38.13 % (estimate) | 38.07 % | met |
| pass-through, standard cells | at most 16 % | 15.80 % | 15.96 % | met |
| pass-through, SRAMs | at most 10 % | 2.42 % (estimate) | 2.42 % | met |
| idle / quarter power at 100 MHz | 16 % / 40 % | 14.55 % / 36.77 % | 14.68 % / 36.67 % | met |
| mutants caught, sign-off | 26 of 30, 14 of 20 | 27, 18 | 27, 18 | met |
| mutants caught, with own checks | | 30 + 1 equivalent, 19 + 1 equivalent and 1 argued | the same | |
| second draw (`--seed 2`), sign-off | 26 of 30, 14 of 20 | 27, 16 (working build) | not run | met |
| coverage | 90 % of lines and branches | 99.6 % and 97.8 % | 99.6 % and 97.8 % | met |
| frozen against release 1.6 | ports, pins, pin order, outline | no change | | met |

The power ratios and the full load come from the own power check, on the
1080p60 frame at the signed clock measured by parts (Power measurement in
the specification), at the typical corner with extracted wires. SRAM and
block figures are estimates, because the kit's SRAM model gives one
energy per access. The 100 MHz figures (`make grade-100` and `make
power-100`) and the second mutant draw were measured on the working
build of the same RTL, whose layout files equal r22's by checksum.

## Building and testing

The test command is `make test`: the model's tests, the case check, the
sign-off's function checks, a short run of the 1080p60 lines, the runs of
late frame starts and row marks, the run of settings handshakes cut by
core resets, the rebuild of every release (`make base`, beside the other
steps), and the flow through detailed placement, whose netlist is proved
equal to the RTL, with the floorplan, revision tie and early sign-off
checks. CI runs it through .ci/run (752 s on a clean clone with an empty home folder for commit `70f14d1`, whose tested files are those of this README's commit, with nothing beside it). The run writes about 12 GB into build/, and .ci/run stops before any step where its disk has under 16 GB free.

| command | what it does |
|---|---|
| `make bench` | every testbench run in Verilator |
| `make layout` | the flow to the GDS and the hand-off views |
| `make signoff` | everything from the sources, the whole sign-off and the own checks |
| `make own-checks` | the project's own checks on the final layout |
| `make grade-100`, `make power-100` | timing, and power and IR drop, at 10.0 ns |
| `make base` | release 1.6 from `1a5ff2c`, then every earlier release in its tree |

build/ may be a link to a folder elsewhere.

## Tools

The project needs the installed `signoff` command (the sign-off), the
synthesis, layout, simulation and equivalence tools named in
tools/README.rst, OpenROAD and KLayout, Verilator, Python 3 with numpy
and pytest, git (a full clone: `make base` reads the history), and the
IHP SG13G2 kit in `$PDK_ROOT`.
