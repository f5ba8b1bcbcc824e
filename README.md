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

![Layout of release 1.4 and 1.5 (run r18, the same to the byte in r20), cells coloured by unit, spare-cell clusters ringed](runs/layout.png)

The specification, the interface (ports and registers), the design review
and the integration notes are in doc/, the testbench's guide in tb/, and
the runs, with a record of each, in runs/.

## Status

Release 1.5 is **signed off** (run r20, commit `f8a1114`, figures below
from that run): SIGNOFF PASS in `make signoff` with the frozen check and
in the release run (33 passed), `make grade-100` passed, and the own
checks passed 12 of 12. It is release 1.4's layout to the byte, with the testbench opened
and its open cases closed: runs on the 1080p60 lines at 125 MHz (design
review case 67), a run with lines of 67,000 cycles, checks of the luma
packer, of the line buffers' held-address gate and of the memory test's
length and reads, a run in test mode, a test or an argument for every
mutant that survived two draws, the 1080p60 frame's power measured from
runs on its own lines, and the 100 MHz grade's power. No test found a
design fault, so no RTL changed.

Closed: design review case 67 (every block row leaves within 14.66 line
periods on the 1080p60 lines, and within 14.02 at 67,000-cycle lines), the
packer and held-address gate checks, each seen to fail on its fault, an
answer for each survivor of the release 1.4 draw and of a second draw
(`--seed 2`), the measured frame's power and IR drop, and the 100 MHz
grade's power. The frozen check holds the pins, pin order and outline to
release 1.3's DEF, because it refuses release 1.4's, which equals the
final layout, as its start. The own check `base-equal` holds every final
file to release 1.4's by checksum.

Open: the sign-off's own mutant count stays at 26 of 30, exactly the bar,
because its bench sees the ports alone (with the project's own checks: 29
and 1 equivalent). The 100 MHz power figures come from `f29dde7` on
the same layout, not from a run of `f8a1114`. Setup and hold keep 80 ps
of margin. The r19 and r20
release records list what failed or went unchecked.

Releases 1.4 (`aaae3a0`, r18), 1.3 (`6da398b`, r15), 1.2 (`9a84da3`,
r13), 1.1 (`4720901`, r12) and 1.0 (`a37aebb`, r11) stay buildable
(`make base`).

| target | limit | release 1.5 (r20) | release 1.4 (r18) | verdict |
|---|---|---|---|---|
| `clk` period, slow corner | at most 8.0 ns | 8.0 ns | 8.0 ns | met |
| setup slack, slow corner, both modes | 0 ns | +0.080 ns | +0.080 ns | met |
| hold slack, fast corner, both modes | 0 ns | +0.080 ns | +0.080 ns | met |
| setup slack at 10.0 ns (100 MHz grade) | 0 ns | +2.08 ns | +2.08 ns | met |
| workload power, sign-off | at most 16.4 mW | 16.04 mW | 16.04 mW | met |
| throughput, cycles a block | 64 | 64.00 | 64.00 | met |
| latency, 1,481-cycle lines | 16 line periods | 14.83 | 14.83 | met |
| latency, 1080p60 lines at 125 MHz | 16 line periods | 14.66 | not run | met |
| static IR drop, 1.25 x full load | 2 % | 0.081 % and 0.084 % | 0.083 % and 0.085 % | met |
| DRC, LVS, routing, antennas | no marker | 0 | 0 | met |
| utilization | 52 % at the start | 53.9 % routed | 53.9 % | met |
| idle power, standard cells | at most 16 % | 15.57 % | 15.73 % (weighted) | met |
| idle power, SRAMs | at most 10 % | 2.35 % (estimate) | 2.35 % | met |
| quarter-load block power | at most 40 % | 37.93 % (estimate) | 37.34 % | met |
| pass-through, standard cells | at most 16 % | 15.69 % | 15.89 % | met |
| pass-through, SRAMs | at most 10 % | 2.42 % (estimate) | 2.42 % | met |
| idle / quarter power at 100 MHz | 16 % / 40 % | 14.51 % / 36.59 % (at `f29dde7`) | not measured | met |
| mutants caught, sign-off | 26 of 30, 14 of 20 | 26, 17 | 26, 17 | met |
| mutants caught, with own checks | | 29 + 1 equivalent, 19 + 1 | 28, 18 | |
| second draw (`--seed 2`), sign-off | 26 of 30, 14 of 20 | 27, 15 | 26, 14 | met |
| coverage | 90 % of lines and branches | 99.5 % and 97.7 % | 99.5 % and 97.7 % | met |
| layout kept against release 1.4 | every file | equal by checksum | | met |

The power ratios and the full load come from the own power check, on the
1080p60 frame at the signed clock measured by parts (Power measurement in
the specification), at the typical corner with extracted wires. Release
1.4 weighted lines of 1,481 cycles instead. SRAM and block figures are
estimates, because the kit's SRAM model gives one energy per access.

## Building and testing

The test command is `make test`: the model's tests, the case check, the
sign-off's function checks, a short run of the 1080p60 lines, the rebuild
of every release (`make base`), and the flow through detailed placement
with equivalence, floorplan, revision tie and early sign-off checks. CI
runs it through .ci/run (1,257 s on a clean clone with an empty home
folder for commit `f8a1114`, beside two sign-off runs, and 1,015 s for
`c1fb191` on an idle machine).

| command | what it does |
|---|---|
| `make bench` | every testbench run in Verilator |
| `make layout` | the flow to the GDS and the hand-off views |
| `make signoff` | everything from the sources, the whole sign-off and the own checks |
| `make own-checks` | the project's own checks on the final layout |
| `make grade-100`, `make power-100` | timing, and power and IR drop, at 10.0 ns |
| `make base` | release 1.4 from `aaae3a0`, then every earlier release in its tree |

build/ may be a link to a folder elsewhere.

## Tools

The project needs the installed `signoff` command (the sign-off), the
synthesis, layout, simulation and equivalence tools named in
tools/README.rst, OpenROAD and KLayout, Verilator, Python 3 with numpy
and pytest, git (a full clone: `make base` reads the history), and the
IHP SG13G2 kit in `$PDK_ROOT`.
