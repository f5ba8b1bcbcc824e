Design review
=============

The plan was reviewed before design work, by reading and arithmetic, for
ordinary operation, for limits, errors and mode changes, and against the
budgets. A second review of the plan and the requirements added cases 12
to 15. The clocking plan of the root gates (see Clock gating in the
specification) was reviewed on the requirements, the specification and
the plan alone before the RTL change, which added cases 16 to 33. The
change of release 1.1 (the MODE register's pass-through setting and the
revision field of ID) was reviewed on the requirements, the
specification and the change alone before its RTL was written, which
added cases 34 to 45. Cases 34, 36 and 44 lie in text or logic of
release 1.0 that the change's cases expose. The change of release 1.2
(STATUS bit 4, revision 3 and the move of one clock gate, made in metal
alone) was reviewed in the same way before its RTL was written, which
added cases 46 to 55. The power plan of release 1.3 (run r14) was
reviewed on the requirements, the specification and the plan alone
before its RTL changes landed, which added cases 56 to 63. The plan of
the 125 MHz grade (run r16: the SRAM clock lead and no RTL change) was
reviewed on the requirements, the specification, the plan and the
constraints before the release, which added cases 64 to 74. The review
also worked through cases that showed no fault, which the r16 record
lists. Each row gives the failing case, its severity, the fix in the
design, and the testbench run (``+test=NAME``) or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Clock gates keyed to one slot's decide bit stop blocks still in the
       pipeline. With one block in four decided, a decided block's costs
       are made in the two slots after its fetch slot, where the lanes
       would be gated off, and its first window lines are read in the slot
       before, where the fetch would be gated off.
     - serious
     - The decide bit travels with its block, and each stage's clock gate
       is enabled by the bit at its own position. Each decided block reads
       all its window lines in its own slot, so no fetch depends on the
       next block.
     - ``quarter``, ``isolated``
   * - 2
     - An undecided neighbouring block has no labels at a decided block's
       edge, so stale labels of an older block are used. With penalty 20
       and costs A = 0, B = 30, the pixel takes B instead of A.
     - serious
     - Each block carries its neighbours' decide bits and candidates. An
       undecided neighbour's edge pixels take its block vector. Pass 1
       takes block b+1's column-0 labels from the cost array's output.
     - ``isolated``, ``quarter``
   * - 3
     - The line-buffer slot restarts at each frame. At a height of 1,064
       lines, T = 1,481 and 8 blank lines, the next frame's line 0
       overwrites line 1,056 while the last row still reads it. The vector
       ring has the same fault.
     - serious
     - Line and block-row counters run on across frames, mod 32 and mod 4.
     - ``min_period`` (frames of 40 lines back to back), ``short_frames``
   * - 4
     - A toggle handshake for the settings depends on the parity of
       earlier writes. After two writes and a core reset, request and
       acknowledge are both 0, so the core runs on defaults while the
       registers read back the written values.
     - serious
     - Four-phase request and acknowledge, raised on every write and at the
       end of a fabric reset. A core reset sets a reload flag that asks for
       a fresh transfer.
     - ``core_reset`` (after an even and an odd number of writes),
       ``errors``
   * - 5
     - An AHB transfer in the first cycles after ``hresetn`` is released
       completes with OKAY and is lost, because a reset synchronizer keeps
       the fabric in reset for two more cycles.
     - serious
     - The fabric releases directly on ``hresetn``, which AHB-Lite
       deasserts synchronously to ``hclk``.
     - ``errors`` (a write in the first cycle, read back)
   * - 6
     - One working copy of the settings serves two frames at the minimum
       blanking. At T = 1,200 the next frame starts while the last row is
       still in pass 1, and it is smoothed with the new penalty.
     - moderate
     - Settings travel with the frame: copied at the luma frame start and
       carried with each row and block.
     - ``min_period`` (penalty and height changed between frames)
   * - 7
     - The SRAM BIST ports are not held during scan shift, so A_BIST_EN
       can change on every shift edge with the BIST enable high, and every
       macro can write at 25 MHz.
     - moderate
     - ``scan_en`` holds both memory enables low and ``test_mode`` holds
       A_BIST_EN low, in each SRAM wrapper.
     - scan shift simulation with an assertion that no memory enable is
       high during shift
   * - 8
     - The vector stream has no line mark. One lost vector shifts every
       later vector of the frame by one block.
     - moderate
     - ``in_vec_sol`` marks each row's first vector, and each mark starts
       the row that Block vector stream in the specification gives.
     - ``errors``
   * - 9
     - The register file between passes is one bit too narrow: a record
       is 23 bits and the previous pass's label adds 2.
     - moderate
     - A 64 by 25-bit register file.
     - ``workload``, ``quarter`` (with the block's passes)
   * - 10
     - The label map's access count leaves out the vector input. At
       T = 1,200 a vector row arrives within the 176-cycle blanking, about
       37 accesses a slot.
     - moderate
     - Three vectors a word through a holding register, each row from a
       new word, fixed write cycles, upper-neighbour words read once per
       block.
     - ``min_period`` (vectors at one per cycle)
   * - 11
     - The fabric scan chain cannot hold 1,000 flops, since the fabric
       domain has about 200.
     - minor
     - Seven core chains of about 1,100 flops and one fabric chain of about
       200.
     - scan shift simulation, floorplan and scan check
   * - 12
     - A core reset released between ``in_vec_sof`` and ``in_luma_sof``
       leaves vectors and luma on different running rows for good, so
       every later frame uses other rows' vectors.
     - serious
     - After a reset or a memory test, ``in_luma_sof`` is ignored until an
       ``in_vec_sof`` has been accepted. At every ``in_vec_sof`` the vector
       row count is loaded with the running row that the next luma frame's
       row 0 will get.
     - ``core_reset`` (a reset in that interval), ``bist``
   * - 13
     - The core samples the multi-bit settings at a frame start while the
       fabric may be changing them, so a height written from 512 to 1,024
       can be captured as 0 or 1,536.
     - serious
     - The fabric copies its registers into a transfer register that holds
       until the acknowledge, and the core copies it into its held set
       under the handshake. The frame start copies the held set, which
       changes only under the core's own clock.
     - assertions in the register file (transfer register stable while
       the request is pending), ``errors``, ``min_period``
   * - 14
     - The selector can select the next frame's row 0 before its vectors
       arrive, when rows 0 and 1 come late in a long blanking, and then
       uses the previous frame's candidates and decide bits.
     - serious
     - Selection of row R waits until the fetch has started row R-1 (or R
       is the first row) and vector rows R and R+1 are complete or past
       their deadline.
     - ``errors`` (rows 0 and 1 sent late in the blanking)
   * - 15
     - ``hresetn`` is used as a synchronous release but has no clock or
       delay budget, so recovery and removal at the fabric's flops are not
       timed.
     - moderate
     - ``hresetn`` has input delays on ``hclk`` like the AHB inputs, and no
       false path, so recovery and removal are timed at both corners.
     - functional constraints; the sign-off's timing check (recovery and
       removal)
   * - 16
     - A root enable registered one cycle early, as a fallback for setup,
       opens the root a cycle late, so the fetch misses its edge at the
       slot start of a decided block that follows an undecided one.
     - serious
     - No root request is registered. Each root's enable is the OR of its
       units' present-cycle requests, and the setup check at every root
       gate's GATE pin is timed.
     - sign-off timing (gating checks at the root gates) in run r09; the
       clock checks of every run
   * - 17
     - ``in_vec_valid`` feeds the map root's enable from the west edge,
       1.8 mm from a gate whose clock is early, and the port registers of
       one edge end up on different subtrees.
     - moderate
     - The request path is timed like any other, and the port budgets
       count from the mean arrival at the registers.
     - sign-off timing (slack, clocks and port skew) in run r09
   * - 18
     - Registers that stay on the trunk are not balanced against the root
       subtrees, so paths between them, such as the map phase into the
       label map, need hold repair.
     - moderate
     - The tree builder balances the root subtrees against the trunk
       sinks, within the 150 ps skew bound.
     - sign-off clocks and hold at the fast corner in run r09; the clock
       report of the own checks
   * - 19
     - Scan chains stitched by location cross root subtrees, so shift
       paths between subtrees need hold repair.
     - moderate
     - Shift mode is repaired for hold with the functional mode, at both
       corners.
     - sign-off shift-mode hold in run r09; the scan shift simulation of
       the own checks
   * - 20
     - A root gate of drive 1 feeding a whole subtree, and two gates in
       series ahead of each macro clock, may break slew or pulse width.
     - moderate
     - The tree builder buffers each root gate's output, so the gate
       drives one buffer.
     - sign-off clocks (slew) and slack (pulse width) in run r09
   * - 21
     - The specification did not say which register captures a macro's
       read data, so the read path could carry skew between two subtrees.
     - minor
     - The capture register is in each SRAM wrapper and shares its
       macro's root and gate, which the specification now says under
       Clock gating.
     - sign-off timing in run r09
   * - 22
     - A smoothing root opened only for decided blocks would never clock
       the cost memory during the memory test, and its fail bit would
       never move.
     - serious
     - Each SRAM wrapper's request includes its memory-test terms and
       feeds its own root, and every core root may be open while the
       memory test holds the core flushed.
     - ``bist`` (a stuck bit in the cost memory), ``bist_faults`` (every
       macro)
   * - 23
     - A check that each unit gate's enable implies its root's enable
       misses registers clocked straight from a root.
     - moderate
     - The bound clock check fails a run when any gate's enable is high
       at an edge that its input clock does not pass. Registers clocked
       straight from a root are checked only at the ports and by the
       plan's monitor.
     - the clock checks of every run; the port comparison of every run
       (the weakness is listed in tb/README.rst)
   * - 24
     - The enables were shown to cover their leaves only on the three
       power runs.
     - moderate
     - The clock checks are bound into every run of the project's bench.
     - all 13 runs of ``tb/run_bench.sh``, with seeds 2 to 8 for
       ``random_mix``, ``edges`` and ``isolated``
   * - 25
     - No test sees a root that opens too often, for example a sticky
       request term, which loses power but leaves the ports unchanged.
     - moderate
     - The specification states when each root may be open, and the clock
       check fails a run when a root opens in any other cycle, and in
       ``idle`` when a datapath root opens after the first frame start.
     - the clock checks of every run; an RTL copy with the window root's
       enable stuck at 1 failed ``idle`` and ``quarter``
   * - 26
     - The fabric root's enable had not been simulated against the
       handshakes, resets alone and an access in the first cycle after a
       reset.
     - serious
     - The fabric root's request includes every handshake and settings
       register's change condition.
     - ``errors``, ``core_reset``, ``min_period`` with the clock
       checks
   * - 27
     - Label map write data chosen by a pending vector word alone would
       store the wrong word when a bottom-line write is granted while a
       vector word waits.
     - serious
     - The label map's write strobe, write data and address follow the
       granted access only.
     - ``workload``, ``quarter``, ``errors``
   * - 28
     - The luma enable's count of pixels differs between plan and
       specification, and a stale pixel count after a line cut short
       could drop a line's second pixel.
     - serious
     - The luma registers also load on every first pixel of a frame or
       line.
     - ``edges`` (luma gaps); no run has a line cut short followed by
       back-to-back pixels, which is listed as a weakness in
       tb/README.rst
   * - 29
     - Request terms without reset could leave the root clocks unknown
       after reset in a four-state simulation.
     - moderate
     - Every register that feeds a request is reset.
     - the four-state reset check of the own checks in run r09
   * - 30
     - The idle target rests on an assumed standard-cell saving at the
       label map port.
     - power
     - The saving is measured, not assumed.
     - the power check on the layout of run r09
   * - 31
     - The line root's estimated saving exceeds the bound from the plan's
       own tables.
     - power
     - The saving is measured.
     - the power check on the layout of run r09
   * - 32
     - The estimate leaves out trunk buffers that still run, hold cells
       and request wiring.
     - power
     - The figures are measured on the routed and extracted layout.
     - the power check on the layout of run r09
   * - 33
     - The plan's figures are whole-run averages, not the specification's
       weighted frame.
     - minor
     - The power check measures the weighted frame (see Power measurement
       in the specification). From release 1.5 it measures the frame from
       runs on the 1080p60 line schedule.
     - the power check on the layout of run r09
   * - 34
     - The specification let the selector start a frame's first row as
       soon as its vector rows were in. At T = 1,481 the next frame's row
       0 would then be written into the half of the candidate memory that
       the fetch still reads for row N-2, and with a change of mode the
       last rows would take the next frame's decide bits.
     - serious (text)
     - The selector already starts a frame's first row only after the
       luma frame start, and every row only once the fetch has left the
       row two before it, which uses the same half. The specification
       (Throughput and latency) now says so.
     - ``pass_through``, ``min_period`` (frames back to back at the
       minimum blanking)
   * - 35
     - After a core reset the interface said that a frame whose
       ``in_vec_sof`` comes before the settings reload runs on the
       defaults, while the specification takes H and the penalty at the
       luma frame start, at least 256 cycles later.
     - serious
     - Such a frame runs without pass-through but on the fabric's H and
       penalty, and both documents say so.
     - ``core_reset`` (MODE set, ``in_vec_sof`` in the first cycle after
       the release), ``pass_through``
   * - 36
     - A fabric reset pulse shorter than a ``clk`` period during an
       acknowledged settings handshake can pass unseen by the core's
       request synchronizer, so the core never copies the defaults and
       keeps pass-through while MODE reads 0. A reset in the cycle in which
       the core copies the transfer register can give a mixed set.
     - serious
     - The transfer register has no reset, the fabric's acknowledge
       synchronizer resets to 1, and after a reset the fabric requests
       only once it has seen the acknowledge low, with a flag that keeps
       the reset-end transfer until it starts.
     - ``errors`` (1 ns fabric resets swept over a MODE and a FRAME_HEIGHT
       handshake)
   * - 37
     - The text did not say where the mode acts, and one copy of it is
       replaced while the previous frame's last row may still be selected.
     - moderate
     - The vector store stores every flag of a pass-through frame as 0,
       from the ``in_vec_sof`` vector on, and every reader sees the
       stored flags only.
     - ``pass_through``
   * - 38
     - The window and smoothing roots cannot stay closed through a whole
       pass-through frame that follows a flagged one, because the last
       rows of the frame before drain into its time.
     - moderate
     - The rule is stated per block. The clock-gate check of the
       ``pass_through`` run holds the roots closed in the two measured
       frames, which follow the reset.
     - ``pass_through`` with the bound clock-gate checks
   * - 39
     - No port-level window tied a MODE write to the frames that it
       reaches, so a testbench could not tell a correct design from a
       wrong one.
     - moderate
     - Old mode for a frame started before the write's data phase ends,
       new mode once SETTINGS_BUSY has read 0 after it, either in
       between.
     - ``pass_through``
   * - 40
     - The ``hresetn`` release row ignored a MODE write in the first
       cycles after the release.
     - moderate
     - The reset-end transfer carries the registers as they are when it
       starts, and the row says so.
     - ``pass_through``, ``errors``
   * - 41
     - "Frame start" was ambiguous once the mode and H are taken at
       different marks.
     - moderate
     - The specification names the vector frame start and the luma frame
       start, and each outcome names its mark.
     - ``pass_through``
   * - 42
     - Which ``in_vec_sof`` counts was defined only after a reset.
     - moderate
     - An ``in_vec_sof`` that the vector store drops as a late row starts
       nothing and copies no mode.
     - ``errors`` (late rows)
   * - 43
     - The revision's tie cells were miscounted, and nothing kept the
       unused cell of each pair or the read path's use of each bit.
     - moderate
     - Sixteen cells, both kept through synthesis and layout, with a check
       on the netlist that each bit reaches its read register.
     - the revision check on the synthesized and final netlists
   * - 44
     - The line-write rule could count a neighbouring frame's flagged row
       at a frame's first or last line.
     - minor (text)
     - The line buffers already count only rows of the line's own frame,
       and the specification now says so.
     - ``pass_through``, ``short_frames``
   * - 45
     - MODE's unlisted bits and the case of two settings writes in
       separate transfers were not stated.
     - minor
     - Unlisted bits read 0 and ignore writes, and the row on MODE with
       another setting covers any transfer that carries them.
     - ``pass_through`` (register test)
   * - 46
     - A core reset's fall is asynchronous to ``hclk``, so a first stage
       can settle to the old value and the first read of 0 come one
       edge later than the ``rst_n`` row promised. For a two-edge pulse
       the two ``rst_n`` rows gave different answers for the same read,
       and the edge count ignored the wire delay from the core.
     - moderate (text)
     - The interface gives one rule for the simulator (third edge) and
       one for silicon (third or fourth edge, counted from the change's
       arrival at the first stage, within the crossing's 10 ns bound),
       and the reset rows follow it.
     - ``pass_through``, ``core_reset``
   * - 47
     - With the synchronizer's two flops off the scan chains, scan was no
       longer full: their faults and those of the read multiplexer's new
       input were untestable, and read data bit 4 captured an unknown.
     - moderate
     - Both flops join the ``hclk`` chain in metal, the second stage
       straight after the first (chain 7, 98 flops).
     - the scan shift check on the final netlist
   * - 48
     - The first two STATUS reads after a fabric reset return 0 whatever
       the core's mode, as the memory-test bits do.
     - moderate
     - None in the design: the synchronizer resets with the fabric like
       every status synchronizer, so that no bit reads an unknown after
       power-up. The interface tells firmware to discard STATUS bits 1
       to 4 read in the first two cycles after a fabric reset.
     - ``errors`` (fabric reset)
   * - 49
     - The ``hresetn`` release row said that a MODE write after the
       release keeps the bit set, which fails when the write misses the
       transfer that the release starts.
     - moderate (text)
     - The row, and the Resets table's row of release 1.1, name the
       transfer that carries the write.
     - ``pass_through``
   * - 50
     - The change named neither the ``hclk`` net of the synchronizer nor
       any timing figure of its hold paths, its load on the tree or its
       wire from the core.
     - moderate
     - The synchronizer hangs on an ungated leaf of ``hclk``; the
       integration notes and the run record of r13 give the leaf, the
       slacks, the skew and the transitions.
     - sign-off ``slack``, ``clocks`` and ``electrical``
   * - 51
     - The clock gate's move had no timing figures, though it cuts the
       hold margin of the path from the held set into the frame's mode.
     - moderate
     - The run record of r13 gives the leaf's loads, the register's
       arrival and the setup and hold slack of its paths.
     - sign-off ``slack`` and ``clocks``
   * - 52
     - A partial address decode as the multiplexer's select would let
       unmapped addresses read bit 4 set.
     - minor
     - The select is the full decode of ``ahb_haddr[11:2]`` equal to 4,
       proved equal to the RTL's by the equivalence checks, and the
       bench reads unmapped addresses with the bit at 1.
     - ``pass_through`` (register test)
   * - 53
     - The new text said the bit changes only at a frame start, ignoring
       the resets, said the core keeps the mode of a frame in flight
       through any fabric reset, and mixed cycles with edge counts.
     - minor (text)
     - Reworded.
     - none (text)
   * - 54
     - The specification said every synchronizer is the wrapper, while
       the layout's two stages are spare flops.
     - minor (text)
     - The RTL keeps the wrapper; the specification names the spare flops
       that carry it in the layout of release 1.2, and the crossing list
       names the source register.
     - sign-off ``crossings``
   * - 55
     - Firmware could take more from the bit than it gives: it reads 1
       while the last frame's vectors still leave, stays 1 through a
       memory test, and firmware of release 1.1 that waits for STATUS
       equal to 0x4 no longer sees it during a pass-through frame.
     - minor (text)
     - The interface states each, and tells firmware to mask the bits it
       polls.
     - none (text)
   * - 56
     - A line buffer wrapper that keeps the last read's address behind the
       capture gate loads it a cycle late and never sees a write. A bank
       read at X, then at A, then at X again serves the third read from
       A's word, and a ring slot rewritten 32 lines later, read at the
       address held since, returns the old line.
     - serious
     - The held address and its flag have a gate of their own
       (``u_held_gate``), open in every functional read, in a write to the
       held address and while the memory test holds the macro. They load
       at the edge at which the macro samples the read, the flag clears
       at a write to the held address, in the memory test and at the core
       reset.
     - workload, edges, isolated, short_frames (every vector compared);
       bist, bist_faults, core_reset
   * - 57
     - The reuse compare sits between the fetch's requests and the macro
       enable, and the repeated lanes' cost select in front of the argmin.
       A power recovery step in the layout would spend the slack that
       these new paths need, and a register added to close them would
       move D_COST.
     - moderate
     - No register is added and D_COST stays 24. The power recovery step
       was tried on the layout and taken out: it resized no cell and cost
       setup slack at global route. The paths are timed at sign-off in
       every mode and corner.
     - sign-off timing; min_period and workload (latency and rate)
   * - 58
     - Gating the smoother's record and compare counters and the passes'
       pixel counters by the decide bit alone freezes them through
       undecided blocks, so the next decided block starts at the wrong
       count. Undecided blocks also need the compare stage's and the
       passes' counts, which time the hand-over between stages, the block
       loads and the output's indices.
     - moderate
     - One phase counter on the row root times every stage. Each stage
       keeps an origin that moves only at a launch that does not follow
       the one before by 64 cycles (a row's first block, a gap, a flush or
       a reset). The passes' pixel counter restarts at a decided block's
       launch under the smoothing root. In the idle run the origins'
       gate opens 48 times.
     - idle, quarter, isolated, random_mix, pass_through, core_reset;
       the root checks of every run
   * - 59
     - A lane that skips block b+1 because its candidate repeats c0 may
       still be reading out block b, up to 17 cycles into the next slot,
       and lane 0's cost must be taken after the skew registers, or it is
       that of pixel t+6.
     - moderate
     - Only the fetch withholds the repeated lane's window lines, so the
       lane finishes block b from its own lines. The cost array takes
       lane 0's cost after the skew registers, with the block's repeat
       marks handed over at S + D_COST - 3 and held for its 64 pixels.
     - workload, random_mix, quarter, edges, isolated
   * - 60
     - The smoother's record window read by pointer puts a select and the
       pointer's fan-out in front of pass 1's look-ahead, the stage that
       sets the smoothing loop's cycle.
     - moderate
     - The window is a ring of eight gated entries written at a rotating
       pointer, and pass 1 reads the entry at the pointer and the one
       after it in the cycles in which it read the old taps. The
       smoother's worst path after synthesis has +0.75 ns before repair.
     - sign-off timing; workload, isolated
   * - 61
     - The read reuse estimate counts no writes and models no odd-cycle
       extra lines, and the plan's margin over the target is smaller than
       that gap.
     - moderate
     - The flag clears only at a write to the held address. The RTL serves
       47 % of the workload run's line buffer read requests from the
       capture register (58 to 62 % in the estimate). The packer's byte
       writes were added to the plan to widen the margin.
     - the power check and sign-off's power figure on the release layout
   * - 62
     - The quarter-load ratio rises, because most of the saving is in the
       decided blocks' work, which the quarter run does a quarter of.
     - minor
     - The plan states the rise, and the release record gives the ratio
       before and after.
     - power check (quarter, idle, pass_through)
   * - 63
     - After scan, a memory test or a core reset, the held address and the
       flag hold arbitrary values, and the documents that give chain
       lengths and gate counts go stale.
     - minor
     - The core reset clears the flag, and the first write of every line
       that a decided row reads comes before its first read. The capture
       gate's enable stays the registered read. The specification's gate
       counts, the unit gate table and the chain figures are renewed for
       release 1.3.
     - core_reset, bist, the four-state reset check, the scan shift check
   * - 64
     - The memory test reads a line buffer at 8.0 ns through its BIST port.
       The kit's Liberty has read arcs from ``A_CLK`` alone, so no timing
       run times that read, and it meets only if ``A_BIST_CLK`` takes
       ``A_CLK``'s clock, lead included. The specification said that the
       test used the same pins.
     - minor
     - Both clock pins of every macro are on one net behind the macro's
       gate. The flow's macro lead report stops where they are not, and the
       specification says that the test's reads take the ``A_CLK`` timing.
     - the macro lead report of every layout; bist and bist_faults on the
       final netlist
   * - 65
     - The power runs' lines are 1,481 cycles, so at 8.0 ns they make a
       75 Hz frame. On the 1080p60 frame at 125 MHz (1,851-cycle lines) the
       rest power weighs more, and with a tenth of the full load at rest an
       idle ratio of 16.0 % would read 18.0 %.
     - minor
     - The power ratio check weighs each measured line as the 1080p60 line
       at the signed clock and fills the rest of the line with the run's
       blanking power. At 10 ns nothing changes.
     - the power ratio check (idle, quarter, pass_through, workload)
   * - 66
     - A setting of ``CLK_PERIOD=10`` left in a shell, or a chip flow's own
       variable of that name, times the 125 MHz grade at 10 ns, and every
       check still passes.
     - minor
     - The constraints take another period only from
       ``CLOVER_PVA_CLK_PERIOD``, only as 8.0 or 10.0 ns, print the period
       used and stop on any other value. The hand-off constraints carry the
       period as a number.
     - the constraints stop on a period of 12 ns; sign-off's period goal
   * - 67
     - The specification extends the latency promise to lines of 1,851
       cycles, but no run uses a line over 1,481 cycles. A 9-bit count over
       a line's idle cycles would pass every run and fail only at 125 MHz.
     - minor
     - The core's counters count pixels, vectors, lines, rows and slot
       cycles, and its two free-running counts wrap by design, so no count
       depends on the line's length. The specification lists every counter
       (Luma stream). Release 1.5 adds the 1080p60 line schedule to the
       testbench (lines of 1,851 and 1,852 cycles at 8.0 ns) and a run with
       lines of 67,000 cycles and a blanking of 603,000. Every block row
       leaves within 14.66 line periods of its first line on that schedule.
     - closed: ``workload_1080p60``, ``quarter_1080p60``,
       ``idle_1080p60``, ``pass_through_1080p60``, ``long_lines`` and
       ``longest_line`` (run r19)
   * - 68
     - The trial's class table does not show where the lead costs time: the
       paths into the led macros and their gates' enables should lose the
       lead, the class of the macros' inputs lost only 0.19 ns and the
       ports, which the lead does not touch, lost the most (0.80 to
       0.37 ns).
     - minor
     - The flow reports each macro's lead with the slack of its read, of the
       paths into its pins and of its gate's enable, after the tree, after
       the repair and at global route. The r16 record gives them before
       (run r16b) and after (run r18) the lead, and explains the ports'
       loss.
     - the macro lead reports of r16 and the release run
   * - 69
     - A chip balanced to release 1.3's clock insertion loses input hold at
       the block's west edge, because the latest register comes 0.13 ns
       later.
     - minor
     - The integration notes give the new insertion arcs and mean arrival
       at each corner and ask for the tree to be balanced again, and the
       hand-off views carry them. In release 1.4 (run r18) the latest
       register comes 0.27 ns later.
     - the hand-off timing check; the clock report
   * - 70
     - The interface document still gave ``clk`` as 100 MHz and the status
       synchronizers' bound as 10 ns.
     - minor
     - Corrected. The read-after-change table holds for any bound up to
       half an ``hclk`` period, so for 8 ns and for release 1.3's 10 ns.
     - sign-off's crossings and slack
   * - 71
     - The specification misquoted kit figures: the enables' setup is
       positive (+0.31 to +0.45 ns), the fast clock-to-output is 2.64 ns,
       the label map's reaches 6.7 ns, the range is 5.0 to 7.6 ns, and scan
       shift does clock the macros, with no access.
     - note
     - Corrected in the specification.
     - none needed
   * - 72
     - Static IR drop at 1.25 times the full load is not planned at the new
       clock, where the full-load current rises by at least a quarter.
     - note
     - The IR drop check runs on the power check's activity at the signed
       period.
     - the IR drop check
   * - 73
     - The macros' read takes 95 % of the 8.0 ns cycle, and no timing run
       checks back-to-back accesses.
     - note
     - The kit's datasheet gives no shortest cycle, only the one-cycle
       access and a 0.4 ns clock pulse. The specification says that the
       cycle rests on the read timing alone.
     - none available
   * - 74
     - A core reset during the memory test drops ``A_BIST_EN`` and the
       test's enables in the same cycle, against the kit's rule of one
       cycle between them, as in release 1.3.
     - note
     - The specification states the exception. A cut access can leave one
       word corrupt, and every word is written before it is read after the
       reset.
     - core_reset
