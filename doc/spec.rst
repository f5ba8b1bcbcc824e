Clover-PVA specification
========================

Clover-PVA assigns a motion vector to every pixel of one 1,024-column half
of a 1080p picture, for a 60-to-120 Hz frame-rate converter. It reads the
luma of the previous and the next frame, one pixel per cycle each, and one
vector per 8x8 block from motion estimation. An unflagged block passes its
block vector to all 64 pixels. For a flagged block the engine picks four
distinct candidates from the block's 3x3 neighbourhood, scores each pixel's
candidates by a 3x3 bidirectional sum of absolute differences (SAD), and
smooths the choice with iterated conditional modes (ICM). Vectors leave in
block order, 64 per block, one per cycle.

The block is one flat level, ``clover_pva``, on IHP SG13G2. The core clock
``clk`` runs at 125 MHz (8.0 ns) at the slow corner (1.08 V, 125 C). The
same layout also meets 100 MHz, so it replaces release 1.3 in a chip that
clocks the engine at either rate. The AHB-Lite fabric clock ``hclk`` runs at
50 MHz, asynchronous to ``clk``.

The ports and registers are specified in the interface document
(Clover-PVA interface). This document gives the function, the timing of
the streams, the clocking and reset scheme, the floorplan and the main
sizes.

Picture and streams
-------------------

The picture half is 1,024 pixels wide, which is 128 blocks. The frame
height H is a register setting, from 24 to 1,080 lines in steps of 8, so a
frame has N = H / 8 block rows. Block row R covers lines 8R to 8R+7, and
block (R, b) covers columns 8b to 8b+7 of those lines.

Luma stream
~~~~~~~~~~~

``in_luma_valid`` qualifies one pixel of each frame, ``in_luma_prev`` and
``in_luma_next``, in raster order. ``in_luma_sol`` is high with the first
pixel of every line and ``in_luma_sof`` with the first pixel of the frame
(``in_luma_sol`` is high then too). A line has exactly 1,024 pixels. The
source may leave gaps between pixels, but the engine has no back-pressure
and accepts a pixel in every cycle.

The source must keep these rules:

========================================  ==============================
rule                                      value
========================================  ==============================
line period, first pixel to first pixel   at least 1,200 cycles
vertical blanking, last line's first      at least 9 line periods
pixel to the next frame's first pixel
frame length                              exactly H lines
========================================  ==============================

The nominal line period is the 1080p60 line, 400/27 us (14.815 us): 1,481
or 1,482 cycles at 100 MHz and 1,851 or 1,852 cycles at 125 MHz, since it
is no whole number of cycles. Every rule and bound of this document counts
cycles and line periods, and a longer line or blanking only adds idle
cycles after a line's 1,024 pixels.

No line period or vertical blanking is too long for the core, because no
counter of the core counts the idle cycles between pixels, lines or
frames. Each counter counts pixels, vectors, words, lines, rows or frame
starts, which a longer line does not add, or counts cycles only inside a
block slot, a row lead, a selector step or a memory test, and stops or
restarts with it. The core waits for a line, a vector row or a frame in a
state, not in a count. Its two free-running counts wrap by design: every
use takes the label map's access phase modulo 4 and the smoother's phase
as a difference within 64 cycles of a stage's launch. Past any length
nothing wraps, saturates or times out, so a line or a blanking of any
length is held:

==============================================  ==============  ========  ==========================  ==========================
counter                                         unit            bits      counts                      at its end
==============================================  ==============  ========  ==========================  ==========================
``pixel_count``                                 input stage     10        pixels of a line            the line closes at its
                                                                                                      1,024th
``line_y``                                      input stage     11        lines of a frame            the frame closes at line H
``next_frame_base``                             input stage     2         block rows, modulo 4        wraps with the vector ring
``vector_row``, ``closed_row``                  vector store    2, 2      vector rows, modulo 4       wrap with the vector ring
``count``, one for each ring slot               vector store    8         vectors of a row            vectors past the 128th are
                                                                                                      dropped
``hold_word``, ``hold_count``                   vector store    6, 2      words and fields of a row   restart at each row
``rows_due``                                    vector store    8         row deadlines of a frame    restarts at a frame start
``map_phase``                                   vector store    2         ``clk`` cycles,             wraps every 4 cycles
                                                                          free-running
``waiting``                                     line buffer     2         words queued for a write    at most 2 (an assertion)
``lines_stored``, ``line_target``               sequencer       11        lines of a frame            restart at a frame start
``next_row``                                    sequencer       8         rows of a frame             restarts at a frame start
``column``, ``next_block``                      sequencer       7, 7      blocks of a row             restart at each row
``next_word``, ``next_position``                sequencer       6, 2      words and fields of a row   restart at each row
``cycle``                                       sequencer       6         cycles of the row lead and  restarts at each slot,
                                                                          of a slot                   runs only in a row
``select_row``                                  selector        8         rows of a frame             restarts at a frame start
``step``, ``column_word``, ``column_position``  selector        8, 6, 2   steps, words and fields of  restart at each row
                                                                          a row
``step_cycle``                                  selector        4         cycles of a step            runs only while a row is
                                                                                                      selected
``slot_cycle``                                  fetch           6         cycles of a decided         stops after 64
                                                                          block's slot
``slot_cycle``                                  smoother        5         the first D_COST cycles of  stops at D_COST
                                                                          a slot
``phase``                                       smoother        6         row clock cycles,           wraps every 64 cycles
                                                                          free-running
``read_count``                                  smoother        6         pixels of a block           restarts with each block
``window_pointer``                              smoother        3         records of the window       wraps over its eight
                                                                                                      entries
``count``                                       each pass       6         pixels of a block           restarts with each block
``remaining``                                   each cost lane  3         pixels of a cost row        stops at 0
``wait_count``, ``bist_addr``, ``element``      memory test     3, 10, 3  steps of a memory test      run only in a test
``start_hold`` (a shift register)               fabric          4         ``hclk`` edges after        clears after four edges,
                                                                          ``hresetn`` or after the    or three after a fall
                                                                          request falls
==============================================  ==============  ========  ==========================  ==========================

The testbench runs the 1080p60 line schedule at the signed period in its
runs ``workload_1080p60``, ``idle_1080p60``, ``quarter_1080p60``,
``pass_through_1080p60`` and ``long_lines``. Its run ``longest_line``
sends a frame of 24 lines of 67,000 cycles, whose 65,976 idle cycles after
each line's pixels exceed 2^16, and a blanking of nine such lines
(603,000 cycles) before the next frame, so that a hidden 16-bit count of a
line's or a blanking's cycles would wrap in it.

Block vector stream
~~~~~~~~~~~~~~~~~~~

``in_vec_valid`` qualifies one block vector ``in_vec_data`` and its flag
``in_vec_flag``. A frame has N rows of 128 vectors in raster order.
``in_vec_sol`` is high with the first vector of every row and
``in_vec_sof`` with the first vector of the frame (``in_vec_sol`` is high
then too).

Vectors arrive one block row ahead of the luma. The vectors of rows 0 and 1
arrive in the vertical blanking before the frame's first line. The vectors
of row R+1, for R from 1 to N-2, arrive after the last pixel of line 8R-1
and before the first pixel of line 8R. The first pixel of line 8R is
therefore the deadline of row R+1, and the frame's first pixel the deadline
of rows 0 and 1.

A vector is two's complement whole pixels, x in bits 7:0 and y in bits
15:8. The engine clamps x to -64..64 and y to -12..12 on entry. Every
vector that the engine uses or outputs is the clamped one.

A vector sampled at the ``clk`` edge that samples its deadline pixel or at
the next edge is in time, and a later one is late. For rows 0 and 1 a
vector is in time up to the second edge after the edge that samples the
frame's first pixel.

Each ``in_vec_sol`` starts the earliest row whose deadline has not passed.
In the vertical blanking, where rows 0 and 1 share their deadline,
``in_vec_sof`` starts row 0 and any other mark starts row 1. A mark that
starts a row that already holds vectors starts it again from its first
block. A lost or extra mark therefore damages one row only. A row whose
mark is late is taken as the next row, until that row's own mark starts
it again.

A row that holds fewer than 128 vectors at its deadline is short: its
missing blocks (the last ones of the row) are treated as unflagged with a
zero vector. Vectors beyond the 128th of a row, vectors that arrive
after the deadline of the row that their mark started and the vectors that
follow a late ``in_vec_sof`` are dropped. Each of these cases sets the sticky bit
``vector_error``.

A vector row after the frame's last row is dropped and sets no error bit.
Such a row is one whose mark, other than ``in_vec_sof``, comes after the
deadline of the frame's last row and before the frame's last pixel, with
no ``in_vec_sof`` in between.

Vector output stream
~~~~~~~~~~~~~~~~~~~~

``out_valid`` qualifies one output vector ``out_vector`` (same format as
the input). For every block row, blocks leave in column order, and each
block's 64 vectors leave in raster order within the block (pixel (r, c) of
the block is vector 8r + c). ``out_sob`` is high with each block's first
vector and ``out_sof`` with the first vector of block (0, 0). The 8,192
vectors of one block row leave in 8,192 consecutive cycles. Between rows
``out_valid`` is low for a time that follows the input.

The interpolator reads on a fixed schedule, which sets the latency bound:
the first vector of block row R leaves within 16 line periods of the first
pixel of line 8R, in every frame, for line periods of 1,200 cycles or more
and an input that never stalls.

Frame starts and errors
~~~~~~~~~~~~~~~~~~~~~~~

After a core reset or a memory test, the core waits for a frame start on
both streams. It first waits for ``in_vec_sof``, and ignores
``in_luma_sof`` until an ``in_vec_sof`` has been accepted, so both streams
start on the same frame. A frame whose vector start is missed is skipped
whole. Until the first accepted frame start on each stream, its pixels,
vectors and marks are ignored without an error, because the source goes on
sending the tail of the frame that the reset or test abandoned.

A frame has two starts. Its vector frame start is the ``in_vec_sof``
that the vector store accepts as the first vector of the frame's row 0,
and its luma frame start the ``in_luma_sof`` that the input stage accepts.
An ``in_vec_sof`` sampled at the ``clk`` edge that samples the
``in_luma_sof`` of the frame that the luma side begins, or at an earlier
edge, is in time. One sampled at a later edge, up to the deadline of that
frame's last row, is late. It is dropped and starts nothing, and it sets
``vector_error``. The frame's rows 0 and 1 are then short, and its other
rows are kept.

Once the luma side has accepted a frame start, it checks its marks. A line
that ends with other than 1,024 pixels, a frame that ends with other than
H lines, and a pixel outside a line all set the sticky bit
``luma_error``. Pixels beyond the
1,024th of a line and lines beyond the Hth of a frame are dropped, so a
line of more than 1,024 pixels keeps its first 1,024 and damages no
output. The output of blocks that read a damaged line is undefined, but
the output stream keeps its timing. Block rows that wait for a line that
does not come or does not end (a short frame, a short last line, a lost
``in_luma_sol``) do not leave, and after a lost ``in_luma_sol`` the
frame's later rows leave one line period late. The next frame is not
affected, unless the frame ends before the deadline of its last row: the
next frame's ``in_vec_sof`` is then late, so that frame's rows 0 and 1 are
undefined and ``vector_error`` is set.

Function
--------

The function is defined frame by frame. The reference model (model/) is
its executable form, and the testbench compares the RTL with it bit for
bit.

Candidates
~~~~~~~~~~

The block vector of block (R, b) is V(R, b). The candidates of a block are
taken from its 3x3 neighbourhood in this order: centre (R, b), left
(R, b-1), right (R, b+1), up (R-1, b), down (R+1, b), up-left, up-right,
down-left, down-right. Positions outside the picture are skipped. A vector
equal to one already taken is skipped. The first four distinct vectors are
the candidates c0 to c3. If fewer than four are found, the remaining
candidates repeat c0. Candidate c0 is therefore always the block's own
vector.

A block is decided when it is flagged and its candidates hold at least two
distinct vectors. Every pixel of an undecided block takes the block
vector.

Cost
~~~~

For a vector v = (vx, vy), the previous frame is displaced by
a = floor(v / 2) and the next frame by e = v - a, per component (so a is v
shifted right arithmetically by one). For pixel p = (x, y) and candidate
v, the cost is the 3x3 bidirectional SAD

.. code-block:: text

   cost(p, v) = sum over dx, dy in {-1, 0, 1} of
                | prev(X(x + dx - ax), Y(y + dy - ay))
                - next(X(x + dx + ex), Y(y + dy + ey)) |

where X clamps a column to 0..1023 and Y clamps a line to 0..H-1, so a
pixel outside the picture is replaced by the nearest edge pixel. A cost
lies in 0..2,295 (12 bits). Each frame moves at most 32 pixels and 6 lines.

The stage-0 label of a pixel is the index k of its lowest cost, with ties
going to the lowest index.

Smoothing
~~~~~~~~~

SMOOTH_PASSES ICM passes follow stage 0. In pass j, the pixels of a
decided block are visited in raster order, and each takes the label k
with the lowest total

.. code-block:: text

   total(p, k) = cost(p, ck) + penalty * (number of neighbours n of p
                 whose vector differs from ck)

with ties going to the lowest index. The neighbours are the four pixels
left, right, above and below p that lie in the picture. A neighbour's
vector is:

==============================  ==============================================
neighbour                       vector used in pass j
==============================  ==============================================
left or above, same block       its label of pass j, as a candidate vector
right or below, same block      its label of pass j-1
left, in block (R, b-1)         its vector of pass j (the block vector if
                                that block is undecided)
right, in block (R, b+1)        its vector of pass j-1 (the block vector if
                                undecided)
above, in block row R-1         its final output vector
below, in block row R+1         the block vector V(R+1, b)
==============================  ==============================================

Vectors are compared, not labels. Within a block the two are the same,
because a repeated candidate never wins: its cost equals that of the
earlier copy, and ties go to the lower index.

The penalty is a 5-bit setting (0 to 31). The output vector of a pixel is
its candidate vector after the last pass, or the block vector in an
undecided block.

Settings
~~~~~~~~

The settings are the frame height H, the penalty and the pass-through
mode. Each holds for a whole frame, even while the next frame has begun.
H and the penalty are taken at the luma frame start. The pass-through
mode is taken at the vector frame start, because a frame's first two
vector rows, which carry its flags, arrive in the blanking before its
first pixel. See Clocking and resets for when the core takes a written
setting.

The mode acts where the flags enter. While a frame's mode is set, the
vector store stores every flag of that frame as 0, from the vector that
carries ``in_vec_sof`` to the frame's last vector. A frame whose
``in_vec_sof`` is dropped as late keeps, for the rows that it still
accepts, the mode of the last vector frame start that was accepted. The selector, the
line buffers' write rule and the input stage's loads see only the stored
flags, so each row keeps the mode of its own frame while the pipeline
drains it into the next frame's time. No block of a pass-through frame is
decided, so every pixel takes its block vector, in the same order and
with the same output timing as in any other frame, and no line of the
frame is written. The fetch, the lanes and the passes run only for the
decided blocks of the frame before, under their own rules (see When the
clocks stop), and once those have left, the window and smoothing roots
stay closed and the line root opens only as in a line that no flagged row
reads, exactly as in a frame with nothing flagged. Vector rows are still
checked, and a short, long or late row still sets ``vector_error``. The
mode lets the converter's firmware turn per-pixel assignment off for a
run of frames without a reset.

The vector store's copy of the mode, which it loads at each accepted
vector frame start, is also reported in STATUS as PASS_THROUGH_ACTIVE. It
shows the mode of the frame that the core started last, so firmware can
see from which frame a MODE write took effect. A core reset clears the
copy, and a memory test, a fabric reset and a frame start dropped as
late leave it as it is.

Throughput and latency
----------------------

Every stage handles one block per 64-cycle block slot, flagged or not, so
the output rate never depends on the flags. A block row takes 128 slots,
8,192 cycles, which fits in its eight line periods of at least 9,600
cycles.

Row R's windows reach 6 lines above and below, plus one line for the 3x3
SAD, so the row reads lines 8R-7 to 8R+14, clamped to the frame. The
sequencer starts row R when line 8R+14 (or the frame's last line) has been
written, and never before row R-1 has left the fetch. The row's first
slot starts ROW_LEAD cycles after that, and its first vector leaves
D_OUT cycles after its first slot starts, where

==========  =================================  ==========================
constant    meaning                            value
==========  =================================  ==========================
ROW_LEAD    row start to first slot            32 cycles
D_COST      slot start to the block's first    24 cycles
            cost record
D_OUT       slot start to the block's first    D_COST + 64 x SMOOTH_PASSES
            output vector                      + 16
==========  =================================  ==========================

Line 8R+14's last word is complete 14 T + 1,024 cycles after the first
pixel of line 8R at a line period of T and no gaps. The word's write and
the line's report take 2 cycles and the row start 2 more, so with two
passes the first vector of every row but a frame's last leaves
14 T + 1,024 + 2 + 2 + 32 + 168 = 14 T + 1,228 cycles after that pixel:
14.83 T at T = 1,481 and 15.02 T at T = 1,200. With three passes it leaves
at 14 T + 1,292, which is 14.87 T and 15.08 T. A line that is not written
is reported at its last pixel, so a row whose line 8R+14 no flagged row
reads leaves 2 cycles earlier. The bound of 16 T holds in every case, with
no elastic buffering.

Where the line period changes from line to line, as on the 1080p60 line
schedule at 125 MHz, the bound is the 16 lines that start at line 8R,
blanking lines included, and a latency in line periods counts the whole
lines that have passed and the part of the line in which the vector
leaves. On that schedule the first vector of every row but a frame's last
leaves 27,151 to 27,154 cycles after the first pixel of line 8R, 14.66
line periods (runs ``workload_1080p60``, ``idle_1080p60``,
``quarter_1080p60`` and ``pass_through_1080p60``), and at a line period of
67,000 cycles 14.02 line periods (run ``longest_line``).

Line and block-row counters run on from one frame to the next. A line's
buffer slot is its running line count mod 32, and a vector row's ring slot
is its running row count mod 4. A frame's row 0 takes the running row
number that follows the previous frame's last row, and its line 0 the
running line count 8 times that. At a line period of 1,200, 29 of the 32
line slots of a frame are in use at once.

The selector works one block row ahead of the fetch. It starts a frame's
first row in the cycle after the luma frame start, and every later row R
once the fetch has started row R-1. In both cases it waits until the
vector rows R and R+1 are complete or past their deadline, and until the
fetch has left the row two before R in the running count, whose half of
the candidate memory row R takes. The candidate memory therefore holds
exactly two block rows, the row in the fetch and the next one, also where
the next frame's first row meets the last rows of the frame before.

Memories
--------

=================  ===================================  =====================
instance           macro                                content
=================  ===================================  =====================
u_line_prev0..3    RM_IHPSG13_1P_1024x64_c2_bm_bist     previous frame, 32
                                                        lines of 128 words of
                                                        8 pixels
u_line_next0..3    RM_IHPSG13_1P_1024x64_c2_bm_bist     next frame, the same
u_cand_mem         RM_IHPSG13_1P_256x64_c2_bm_bist      four candidates per
                                                        block, two block rows
u_cost_mem         RM_IHPSG13_1P_256x48_c2_bm_bist      cost records, two
                                                        pixels a word
u_label_map        RM_IHPSG13_1P_512x64_c2_bm_bist      block vectors of four
                                                        rows (words 0 to 171)
                                                        and final vectors of
                                                        the previous row's
                                                        bottom line (words
                                                        256 to 511)
=================  ===================================  =====================

Word w (pixels 8w to 8w+7, pixel 8w in bits 7:0) of the line with running
count L is stored in bank (L + w) mod 4, at address (L mod 32) x 32 +
w div 4, so the two or three words of one window line always lie in
different banks. A decided block reads its own ten window lines per lane
in cycles S+3 to S+66 of its slot. In each 8-cycle pixel row, lane i reads
its window line in cycle 2i from both frames at once, and the two extra
lines that each lane needs per block take the odd cycles of pixel rows 0,
1 and 7. A lane whose candidate repeats c0 reads nothing, and its cycles
stay free (see Repeated candidates). A write goes in any cycle in which
neither frame requests a read of that word's bank. Requests fill at most
11 cycles in a row, and a word is completed at most every 8 cycles, so a
two-word write queue never overflows and the input never stalls.

The four candidates of a block lie close together, so the lanes often ask
a bank for the word that it read last. Each line buffer wrapper keeps the
address of its last functional read (``held_addr``) and a valid flag. A
read request at that address, with the flag set, does not enable the
macro, and the capture register, which loads only after a read that was
made, still holds the word. The address and the flag load at the edge at
which the macro samples a read. The flag clears at the edge at which the
macro samples a write to the held address, and while the memory test
holds the macro, and the core reset clears it. A write elsewhere leaves
the held word valid. The write schedule follows the fetch's requests, not
the reads that are made, so it is the same as without reuse. The
testbench's held checks count 83,953 of the workload run's 207,860 line
buffer read requests (40 %) served this way, over the whole run. The 47 %
that run r14 gave for the same run is not reproduced by that count. The
other macros read every request.

Each SRAM read lands in a register at the macro's pin edge, with no logic
between, because the macros' clock-to-output time at the slow corner is
5.0 to 7.6 ns of the 8.0 ns period. The line buffers' clock pins lead their
capture registers (see SRAM clock lead). The bit masks of every macro are tied
high and A_DLY is tied high, as the kit's datasheet requires.

A line is written only when a flagged block of rows R-1 to R+1 of its own
frame (rows outside the frame do not count) may read
it (R being the row that the line belongs to), so a frame with nothing
flagged writes no luma. Only decided blocks read the line buffers, the
cost memory and the passes' register files.

Cost records
~~~~~~~~~~~~

The single-port cost memory cannot take a 48-bit record per pixel in and
out each cycle, so a record keeps the index of the pixel's lowest cost and
the other three costs relative to it, saturated at 127:

========  =================================================================
bits      field
========  =================================================================
23        spare, 0
22:21     index m of the lowest cost (ties to the lowest index)
20:14     cost of the lowest index other than m, minus cost of m, max 127
13:7      the same for the middle index other than m
6:0       the same for the highest index other than m
========  =================================================================

A candidate whose relative cost reaches 127 can never win while the
penalty is at most 31, because four neighbours add at most 124. The
decisions are therefore those of the full costs, and the penalty is 5 bits
wide.

Microarchitecture
-----------------

========================  ====================================================
module                    job
========================  ====================================================
``pva_input``             luma marks and counts, packing 8 pixels a frame into
                          64-bit words, frame start, settings copy
``pva_linebuf``           the eight line buffers, write gating and write
                          scheduling into the fetch's free cycles
``pva_fetch``             window line addresses, bank schedule, read capture,
                          alignment of 10-pixel window lines into the lanes,
                          repeated candidates
``pva_cost_lane``         3x3 bidirectional SAD of one candidate, one pixel a
                          cycle
``pva_cost_array``        four lanes, costs of repeated candidates, argmin and
                          record narrowing
``pva_vector_store``      vector input, clamping, the label map (vector ring
                          and bottom-line vectors)
``pva_selector``          candidates and decide bits, one row ahead of the
                          fetch, into the candidate memory
``pva_sequencer``         row start, block slots, block descriptors
``pva_smooth_pass``       one ICM pass, one slot behind the stage before it
``pva_output``            label to vector, the output stream, bottom-line
                          vectors back to the vector store
``pva_ahb_regs``          AHB-Lite slave, registers, settings and status
                          crossings
``pva_bist``              March C- controller for all 11 macros
``pva_sram``              macro wrapper: functional and BIST ports, scan
                          holds, read capture register, BIST comparator
``pva_clock_gate``        sg13g2_slgcp_1 behind a wrapper
``pva_sync``              two-stage synchronizer
``pva_reset_sync``        two-stage reset synchronizer with a test bypass
``pva_tie``               one constant bit from a tie-high and a tie-low cell
========================  ====================================================

Only the wrappers instantiate kit cells or macros. The shared types and
constants are in the package ``pva_pkg``.

Every synchronizer of the RTL is a ``pva_sync`` or ``pva_reset_sync``
instance. In release 1.2, a metal-only change, the PASS_THROUGH_ACTIVE
synchronizer (``u_ahb_regs.u_pass_through_sync``) was made of spare flops.
Releases 1.3 and 1.4 are synthesized again, so their layouts hold the
RTL's wrapper.

Block slots
~~~~~~~~~~~

The sequencer issues one block of the current row every 64 cycles. For
the block issued at the slot start S, the stages run at fixed offsets:

===================  ===================================================
stage                cycles, relative to S
===================  ===================================================
fetch                reads the block's window lines in S+3 to S+66
cost array           record of pixel t (t = 8r + c) at S + D_COST + t
pass j               label of pixel t at S + D_COST + 64 j + t + 2
output               vector of pixel t at S + D_OUT + t
===================  ===================================================

The pass offset above is a guide for the pass's author; only ROW_LEAD,
D_COST and D_OUT are fixed. The decide bit travels with its block, and
each stage's clock gate is enabled by the bit at its own position, so
the fetch and the lanes run only for a decided block, and a lane only for
a candidate that does not repeat c0.

Repeated candidates
~~~~~~~~~~~~~~~~~~~

A candidate equal to an earlier one has the same cost at every pixel. The
selector fills the candidates that it does not take with c0 and takes only
vectors unlike c0 and each other, so a candidate equals an earlier one
exactly when it equals c0, and in a decided block only c2 and c3 can (the
workload run's frames repeat c0 in 21 % of the decided blocks' lanes). The
fetch compares c1 to c3 with c0, as the 16-bit vectors that the cost uses,
and plans no window line for a lane whose candidate repeats c0, so that
lane reads no line buffer word and does not run. At S + D_COST - 3 it
hands the block's repeats to the cost array, which holds them for the
block's 64 pixels and, before the argmin, takes lane 0's aligned cost in
place of each repeated lane's. Every cost record is therefore the one that
four running lanes give. Lane 0 runs in every decided block, so the array
times its comparisons from lane 0's valid bit, six cycles late, rather than
from lane 3's.

Block descriptor
~~~~~~~~~~~~~~~~

With each slot start the sequencer presents a block descriptor
(``pva_pkg::block_t``): the block's row and column, its candidates and
decide bit, the candidates, decide bits and presence of its left and right
neighbours, the final vectors of the bottom line of the block above, the
block vector below, the penalty, and the row's first and last flags.
Every stage takes the descriptor at its own offset from a copy that
travels down the pipeline.

Smoothing loop
~~~~~~~~~~~~~~

The loop from one pixel's new label to the next pixel's choice closes in
one cycle. A pass computes, a cycle ahead, the winning candidate for each
of the four possible left labels, and the loop itself is a 4-to-1 select
of a 2-bit label. Within a block line the left neighbour is the previous
pixel. At column 0 it is the same pass's result for the block before, 57
cycles older.

Pass 1 reads the cost memory, and takes the next block's column-0 labels
straight from the cost array's output, since the cost memory has no free
cycle. Each later pass gets the records, with the previous pass's labels,
through a 64-entry by 25-bit register file with row clock gates.

Floorplan
---------

The level is flat. The outline is 2.2:1, long east-west. It was sized
for 52 % starting utilization, counted as standard-cell plus macro area
over core area on the placed scan netlist of the frozen RTL
(SMOOTH_PASSES = 2, run ``r08`` of runs/). The die is 3,775.68 x 1,716.12
um (6,479,520 um2, 2.2001:1), with a core of 422 rows. Each run reports
the starting utilization that its netlist gives, and the floorplan check
holds the die's ratio to 2.2:1 within 0.1 % and fails above 56 %
utilization. The sizes below come from runs ``r21`` and ``r22``, which
share them, and the areas from run ``r08``.

==================================  ============================
quantity                            value
==================================  ============================
macro area (11 SRAMs)               2.426 mm2
standard-cell area, scan netlist    0.612 mm2
core                                3,654.72 x 1,595.16 um
core margin (supply ring)           60.48 um each side
die                                 3,775.68 x 1,716.12 um
starting utilization                52.4 %
spine between the macro rows        918.5 um
==================================  ============================

The signal pins keep the edges and the order of release 1.5's pins. Each
pin keeps its distance from the middle of its edge, so the west and east
pins lie 18.9 um lower and the north and south pins 35.04 um further east
than on release 1.5's die of 3,705.6 x 1,753.92 um.

The plan puts the engine at about 30,000 placed cells. The floorplan check
holds the placed design to that figure within 20 % (24,000 to 36,000
standard cells after detailed placement, run r08: 30,492). The sign-off's
size bar is set at 60,000 cells, twice the estimate, as a ceiling rather
than a target, because synthesis settings alone move the cell count by
about half.

The eight line buffers lie unrotated in two rows along the north and
south core edges, four a row, bank 0 in the west, 20 um apart, with their
784 um pin edges facing the spine. The previous frame's banks form the
north row in R0 (pins south), the next frame's the south row in MX (pins
north). This keeps each macro's supply pins upright on Metal4, so Metal5
straps cross them, and puts every read bit at the spine's edge. A 150 um
channel at the centre of each row carries the AHB, clock and reset pins
(north) and the test pins (south) into the spine. The label map, the
candidate memory and the cost memory sit in the spine at 22 %, 36 % and
66 % of the width, in data-flow order, with their pin edges 60 um from the
spine's centre line and facing it.

Luma and block vectors enter on the west edge, vectors leave on the east
edge. The gaps between macros get hard placement blockages, the 20 um
halo round every macro a 50 % partial blockage and the channels a 30 %
one, so the placer leaves routing room at the channel mouths and the read
capture registers still sit at the macro pins. Placement aims at a density
of 0.40, which spreads the logic along the spine in data-flow order.

Signals use Metal2 to Metal5 (Metal1 inside cells). The flow's scripts
(flow/) find every macro by its master and instance name.

Power grid
----------

The grid uses Metal1 rails, TopMetal1 vertical straps (8 um wide, in
pairs, 72 pairs across the core) and a ring of Metal5 along the north and
south edges and TopMetal1 along the east and west edges, 25 um wide, that
joins every strap's end. Over the SRAMs, Metal5 straps (4 um at a 24 um
pitch) cross the macros' upright Metal4 supply pins and join the TopMetal1
straps. Metal5 straps over the rows were left out, because their spacing
to the rails' via stacks left rows unconnected. TopMetal2 is left to the
chip. VDDARRAY joins VDD.

Each rail enters at five TopMetal1 pins on the die edge, three on one edge
and two on the other: VDD north at W/6, W/2 and 5W/6 and south at W/3 and
2W/3, VSS the mirror. The static drop limit is 2 % at 1.25 times full
load, which is 1.6 % at the full-load workload that sign-off uses, since
a static drop scales with the current.

Power measurement
-----------------

The idle and quarter-load targets are ratios of the engine's power in
steady operation, on the 1080p60 frame that it serves: 1,125 line periods
of 400/27 us (14.815 us), of which 1,080 carry luma and 45 are vertical
blanking. The testbench's power runs on the 1080p60 line schedule measure
it:

====================  ======================================  ==================
run                   plusargs                                flags
====================  ======================================  ==================
workload_1080p60      ``+test=workload +lines=1080p60``       every block
quarter_1080p60       ``+test=quarter +lines=1080p60``        one block in four
                                                              in every row
idle_1080p60          ``+test=idle +lines=1080p60``           none
pass_through_1080p60  ``+test=pass_through +lines=1080p60``   every block, in
                                                              the pass-through
                                                              mode
====================  ======================================  ==================

They have the same frames and timing (two frames of 48 lines with 16 blank
line periods between them) and the same luma and vectors. On the schedule
line n starts floor(n x 400/27 us / T) cycles after the run's first line,
so the lines are 1,851 and 1,852 cycles long at 8.0 ns and 1,481 and 1,482
at 10.0 ns (see the testbench guide, Line schedule). Every line period of
a run therefore lasts that of the 1080p60 frame, rest cycles included.

A whole run is a poor sample of that frame. It includes the resets, the
register writes, the pipeline's fill and drain, and far more blanking for
each line of luma than the 1080p frame has. The power check therefore
measures two parts of each run apart and weights them by line periods as
the 1080p frame does:

.. code-block:: text

   P = (1,080 x P_active + 45 x P_blanking) / 1,125

Each part's power is the mean over the cycles of its windows. Weighting
the parts by line periods is exact, because every line period of the
frame lasts 400/27 us whatever whole number of cycles the schedule gives
it, and the windows hold whole lines. The windows' own cycles (1,851.84 a
line in the active windows and 1,851.5 in the blanking window at 8.0 ns)
would move no frame figure by more than 0.001 mW.

The weights follow from the pipeline. Block row R starts about 15 line
periods after the first pixel of line 8R (see Throughput and latency), so
in the body of a frame every eight line periods carry eight lines of luma,
one vector row, one selector row and one block row through the fetch, the
lanes and the passes. Over a 1080p frame period the engine does 135 such
block rows of work and rests for the other 45 line periods. The last block
rows of a frame, which drain into the blanking, make up for the first 15
lines of the frame, in which no block row has started yet. The next
frame's first two vector rows and the selector's first row also fall in
the blanking, and they are counted in the active part, which carries one
of each per block row. P_active is therefore the mean power over whole
block rows in steady state, and P_blanking the power of the engine at rest
between frames.

=========  ==============================================  ===================
part       window in each run                              length
=========  ==============================================  ===================
active     lines 16 to 31 of every frame, from the first   16 line periods a
           pixel of line 16 to that of line 32             frame, 2 frames
blanking   the two line periods that end one line period   2 line periods
           before the second frame's first pixel
=========  ==============================================  ===================

The active window starts once the frame's first block row has started (its
first vector leaves 14.66 line periods after the frame's first pixel on
the schedule) and ends with the deadline of the last vector row of a
48-line frame, so luma, vectors and block rows all run at their steady
rates in it. It spans two whole block rows and so two whole periods of
every stage. A frame needs at least 48 lines for this window, and the
testbench stops a power run whose frames are shorter.

The engine rests only once a frame's last two block rows have drained,
about 10 line periods after its last line (57.9 line periods of 1,481
cycles after the first pixel of a 48-line frame). The power runs
therefore have a blanking of 16 line periods, from the first pixel of the
last line to the next frame's first pixel, and the blanking window starts
60 line periods after the first frame's first pixel. By then the second frame's settings and
first two vector rows are in, as they are for most of the 1080p blanking.
The rest power depends a little on the vectors that the engine holds, so
it differs slightly between the runs. A frame of 1,080 lines cannot stand
in the bench at all, since its case file would need over two million
words.

The power check holds every window of the four runs to the schedule. It
places the run's first active window at line 16, and each window must
start and end at the first cycle of a line of the schedule and span 16
lines (active) or 2 lines (blanking). A run without a window of either
part fails the check, and so does a window that misses a line start by
one cycle or spans a line more or less. At 8.0 ns the active windows
cover lines 16 to 31 and 79 to 94 (29,630 and 29,629 cycles) and the
blanking window lines 60 and 61 (3,703 cycles).

The pass-through mode must bring a frame of full-load traffic down to the
idle power. The ``pass_through_1080p60`` run therefore starts with the
workload's two frames, every block flagged, with the pass-through mode
written before the first frame start, and measures the same two windows.
Its power must meet the idle targets, standard cells at most 16 % and
SRAMs at most 10 % of the workload's. No flagged frame comes before those
two frames, so the bound clock-gate checks must see the window and
smoothing roots closed throughout both. The rest of that run sets and
clears the mode in mid-traffic, off the schedule, and is not measured.

Weighting from the 1,481-cycle lines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the line schedule, the check took the frame from the same four
runs at a fixed line period of 1,481 cycles (``workload``, ``quarter``,
``idle`` and ``pass_through``). At 8.0 ns the 1080p60 line holds
L = floor(14,815 ns / T) = 1,851 whole cycles, so each measured active
line was weighed as 1,481 of those cycles, and the cycles that it lacks
were counted at the run's blanking power:

.. code-block:: text

   P = (1,080 x 1,481 x P_active + (1,125 x L - 1,080 x 1,481) x P_blanking)
       / (1,125 x L)

At 8.0 ns the active part weighs 76.8 % of the frame and the blanking part
23.2 %. At 10.0 ns L is 1,481 and the weights are those of the measured
frame. The check still runs these four runs and gives the frame weighted
from them beside the measured one, for comparison, but it judges the
targets on the measured frame alone.

On the release 1.4 layout (r18 checksums) at 8.0 ns, measured at commit
``f29dde7``, the two differ in the following ways:

- The standard cells draw more in the measured frame (13.43 against
  13.26 mW at full load). The cycles that a line holds beyond 1,481 draw
  more than the engine at rest between frames, which the weighting
  assumed for them.
- The SRAM estimate falls (2.95 against 3.41 mW), although the macros
  make the same accesses in each line. In the active windows
  ``u_cost_mem``'s clock rises 31,487 and 31,211 times, but its memory
  enable is high for 53 % of the longer windows against 66 %. The power
  analysis takes each clock edge's energy from the access condition's
  probability, which it computes from those shares, so the SRAM figures
  of the two methods differ for the same work.

Running the check
~~~~~~~~~~~~~~~~~

The testbench marks the windows on ``power_part`` (1 for active, 2 for
blanking) in the power runs only. The power check's SAIF driver writes a
record of each window, and the check (``scripts/power_ratios``, ``make
power-ratios``) runs the eight runs on the final netlist, at most four at
a time, merges each part's windows, computes each part's power at the
typical corner from the layout's extracted parasitics, and reports both
parts and the frame of every run by both methods. It leaves the measured
frame's activity of each load in its build folder
(``build/checks/power/LOAD.weighted.saif``) and the compared frame's in
``lines_1481/`` below it, so you can give either folder to
``scripts/power_breakdown``, which splits a layout's power by unit, kind
(flops, clock network, logic, SRAM) and register group. Note that the
breakdown analyses the merged frame record, whose SRAM estimate is not
the weighted sum of the parts' for the reason above. The IR drop check
(``scripts/ir_drop``) solves each rail with each part of the measured
runs apart and weights the drops as the frame weights the parts' power.
To compare with the whole-run averages, run ``scripts/power_ratios`` with
``--whole-run``.

Both checks run at ``design.json``'s period of ``clk``. ``make power-100``
runs them again on the same layout with ``--period-ns 10.0``, which sets
``clk`` to 10.0 ns in the bench runs and the constraints, for the 100 MHz
drop-in. It writes ``build/checks/power100`` and ``build/checks/ir100``
and the reports ``power_ratios_100.txt`` and ``ir_drop_100.txt`` beside
the others. The IR drop check fails if the power check ran at another
period.

Sign-off's own power figure is still that of the whole ``workload`` run,
at the signed period. The 125 MHz grade bounds it at 16.4 mW, about 5 %
above release 1.3's 12.52 mW scaled to 125 MHz (15.65 mW), as a goal of
the sign-off configuration.

The checks were seen to fail on bad inputs, each in a scratch build folder
whose window list or script was changed and then discarded:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - bad input
     - failure
   * - the window list of ``workload_1080p60`` replaced by that of
       ``workload``, whose lines are 1,481 cycles
     - ``the active window's stop at 383.736 us lies 53,325.00 cycles after
       the schedule's first line, which is no line start of the 1080p60
       schedule``
   * - the blanking window removed from ``idle_1080p60``
     - ``run idle_1080p60 has no blanking window``
   * - the second active window of ``quarter_1080p60`` ended one line late
     - ``the active window from 1174.968 us spans lines 79 to 95 of the
       schedule, not 16 lines``
   * - the idle standard-cell limit set to 15.5 %
     - ``missed: idle standard-cell power 15.57 % over 15.5 %``
   * - the IR drop check run at 10.0 ns on the power figures of 8.0 ns
     - ``the power check ran clk at 8.0 ns, not at 10 ns``

Clock trees
-----------

The core clock enters in the north channel and is buffered down to a root
buffer (``sg13g2_buf_16``) at the centre of the spine, between the two rows
of line buffers, so that the branches to the banks and to the spine's logic
start out even. The root buffer drives the six root gates of the core (see
Clock gating), which stand in a column beside it, and the few gates and
registers that run on every edge. Each root gate's subtree is built on its
own from there, with the unit gates and registers of its group below it, so
a closed root gate stops its whole subtree and no trunk buffer runs for it.
The tree builder clusters at most eight sinks a leaf, the cells' fanout
limit, and bounds the skew at 150 ps. It balances the SRAMs' clock pins,
which sit behind their own clock gates, with the registers, except where a
macro's read needs a lead (see SRAM clock lead).

Every root gate is a ``pva_clock_gate`` instance of the top level named
``u_<group>_root`` (``u_window_root`` and so on, see Clock gating), so the
flow finds its cell as ``u_<group>_root.u_cell``. The flow places the root
gates before the tree is built and fixes them, because the tree builder
otherwise moves a gate to the middle of its registers. The subtrees start
from one point but reach groups of different spread, so their latencies
differ. If the registers of one root arrive early enough to break the skew
bound, add the delay on that root gate's output rather than in its leaves.

A root gate's clock arrives near the root buffer, 1.5 to 2.0 ns before
the clocks of its leaves at the slow corner, while its enable is an OR of
requests from units spread along the spine. The setup check at the root
gate's GATE pin is therefore the one to watch. The SRAM clock lead makes
the leaves later still (see SRAM clock lead), and the line buffers' root
gate, whose enable comes from the memory test's registers and the line
buffers' requests, has the least setup slack of the flow's own timing
at 8.0 ns. The requests are not registered. If a root's
check fails once the tree is built, register its units' requests one cycle
early.

The fabric clock gets a tree of its own, with its root gate
(``u_fabric_root``) at the start of that tree. The scan chains are stitched
by location after the first placement, seven on ``clk`` and one on
``hclk``, so no chain crosses a domain, and ``scan_en`` gets a buffer tree
within the same fanout limit.

SRAM clock lead
~~~~~~~~~~~~~~~

At 8.0 ns the line buffers' read path has no room. Their clock-to-output
at the slow corner is 7.27 to 7.58 ns, or 7.6 to 8.0 ns with the 5 % late
derate, and the capture register still needs its setup time (0.34 ns for
the scan flop) and the 300 ps uncertainty. The kit's datasheet gives no
shortest cycle for the macros, only the one-cycle access and a clock
pulse of at least 0.4 ns, so the 8.0 ns cycle rests on the read timing
alone. The tree therefore clocks such a macro ahead of the
core's registers. Before the tree is built, the flow times each macro's
read into its capture registers with ideal clocks and asks the tree for a
lead of its clock pins equal to the shortfall against 0.3 ns of slack, in
steps of 50 ps and at most 1.0 ns. The eight line buffers get 0.65 to
0.70 ns. The label map (clock-to-output up to 6.7 ns, with 0.35 ns of
slack), the candidate memory and the cost memory get none. The tree builds the lead by clocking
the macros' gates early and the other registers later. The flow states
each lead as built after the tree, after the repair and at global route
(``reports/STAGE_macro_leads.txt``: the capture registers' mean clock
arrival less the macro's, at the slow corner), with the slack of the read,
of the paths into the macro's pins and of its gate's enable. It stops if a
lead falls more than 0.1 ns short of the one asked, or if a macro's
``A_CLK`` and ``A_BIST_CLK`` are not on one net.

The lead moves time, at every corner, from the paths into a macro to its
read path:

* The macro's address and data setup times are negative in the kit's
  Liberty (about -0.7 and -0.9 ns at the slow corner) and its enables'
  about +0.3 to +0.45 ns. Those paths, and the enables of the macros'
  clock gates, keep positive slack after the repair that follows the
  tree.
* Hold into the macro gains the lead, because the data leaves its
  registers later than the macro's edge.
* Hold of the read data into the capture register loses the lead, against
  a clock-to-output of at least 2.6 ns at the fast corner.
* The memory test reaches each macro through its BIST port, whose clock
  pin ``A_BIST_CLK`` is on the same net as ``A_CLK``, behind the same gate.
  The kit's Liberty times the read data from ``A_CLK`` alone, so the
  test's reads take the same timing and the same lead, at speed.
* In scan shift ``scan_en`` opens every clock gate, the macros' too, so
  the macros see the shift clock, but every macro enable is held low while
  ``scan_en`` is high and no access is made.

Clock gating
------------

Every register that holds its value between uses is clocked through a
clock gate (``pva_clock_gate``), and the gates form two levels. A unit gate
is enabled by its unit's own load condition and clocks one register group.
A root gate at the top level clocks a group of unit gates and registers
that rest together. Each unit below a root drives a request, the OR of the
enables of its unit gates in that group and of the conditions under which
its registers on the root's clock change. A root's enable is the OR of its
units' requests. A root gate therefore never withholds an edge that a
register uses, and the function at the ports does not depend on the root
gates.

Each macro's read data is captured by a register in its SRAM wrapper, at
the macro's pins, behind the wrapper's own capture gate. The macro's clock
gate and the capture gate hang under the same root, so the read path from
the macro to its capture register does not cross between subtrees.

====================  ======  ================================================
root gate             clock   units and registers below it
====================  ======  ================================================
``u_window_root``     clk     the fetch, the cost array and its four lanes
                              (29 gates)
``u_smoothing_root``  clk     the smoother's record, port, stream, window and
                              compare gates, the passes' pixel counters and
                              pixel stages, the record files and the cost
                              memory's wrapper (18 gates)
``u_line_root``       clk     the line buffer control and the eight line
                              buffer wrappers (37 gates)
``u_load_root``       clk     the registers loaded once a slot: the
                              sequencer's five gates, the block registers of
                              the smoother and the passes, and the bottom-line
                              registers of the output and the vector store
                              (13 gates)
``u_row_root``        clk     the sequencer's row and slot counters and its
                              label map reads, the smoother's slot counter,
                              phase counter and record and compare flags, the
                              stage origins, the passes' block flags, and the
                              output stream (5 gates)
``u_map_root``        clk     the selector, the vector store except its map
                              phase and bottom line, and the wrappers of the
                              label map and the candidate memory (17 gates)
``u_fabric_root``     hclk    the fabric's decode, settings and handshake
                              registers (3 gates)
====================  ======  ================================================

When the clocks stop
~~~~~~~~~~~~~~~~~~~~

A root is open in a cycle when its gate passes the rising edge that ends
the cycle. The table gives every cycle in which each root may be open. In
all other cycles the clock of the root's whole group is stopped, its unit
gates and registers included. S is the cycle in which a block's slot starts
(``slot_start``), R the cycle in which a row starts (``row_start``), and j
counts the comparison stage (0) and the passes (1 to SMOOTH_PASSES). With
two passes D_OUT is 168. While the memory test holds the core flushed,
every core root may be open.

====================  ========================================================
root gate             may be open
====================  ========================================================
``u_window_root``     from S to S + D_COST + 63 of a decided block
``u_smoothing_root``  from S + D_COST - 1 to S + D_OUT + 62 of a decided
                      block
``u_line_root``       in the cycle in which the input stage completes a
                      line's first word, from a word that the line buffers
                      take to 2 cycles after it, from a read request of the
                      fetch to 3 cycles after it, at a line's end, and while
                      ``line_stored`` is high
``u_load_root``       at S - 1, from S + 2 to S + 13, at S + D_COST + 10 +
                      64 j and S + D_COST + 14 + 64 j, and from S + D_OUT + 55
                      to S + D_OUT + 62 of every block, at R - 1 and from
                      R + 2 to R + 13, in the cycle after a luma frame start,
                      and while ``line_stored`` is high
``u_row_root``        from R - 1 to R + ROW_LEAD - 2, from S - 1 to S + D_OUT
                      + 63 of every block, and at a luma frame start and in the
                      cycle after it
``u_map_root``        at a block vector's arrival and the 2 cycles after it,
                      at a label map or candidate memory access and the cycle
                      after it, at a luma frame or line start and the 2 cycles
                      after it, at the output's bottom-line hand-over
                      (``bottom_valid``) and the cycle after it, while
                      ``vector_error`` is high, from the cycle before the
                      selector starts a row until it has stepped through the
                      row, and at a row start
``u_fabric_root``     in an address phase that selects the block and the
                      ``hclk`` cycle after it, while a settings write waits
                      for its transfer, while the fabric asks for a reload
                      (synchronized loaded flag low and no request), in the
                      cycle in which the transfer that a fabric reset asks
                      for starts, and in
                      the first cycle after the synchronized settings
                      acknowledge, loaded flag, memory-test acknowledge or an
                      error request changes
====================  ========================================================

The load root's cycles in a slot are those of the descriptor (S - 1), the
returns of the three label map reads for the next block, the comparison
stage and each pass taking the block, and the last pass's bottom-line
labels and their hand-over. The row root's windows join into one, from the
cycle before a row starts until its last vector has left, because a row's
slots follow each other 64 cycles apart. Between rows and in the vertical
blanking the window, smoothing, load and row roots are therefore closed.
The stage origins hang under the row root on a gate of their own
(``u_origin_gate``), which opens only where an origin moves, so through a
row the row root clocks one counter for all the stages. In
a row with no decided block the window and smoothing roots stay closed,
and in a line that no flagged row reads the line root opens for three
cycles: the first word, the line's end and the report of the stored line
in the cycle after it.

Five kinds of unit gate have rules of their own, because their roots
are open for other units in most of the cycles in which these gates must
stay closed. A wrapper reads its macro in a cycle in which the macro is
enabled for a read, at the functional port or, while the memory test holds
the macro (``bist_en`` high and ``test_mode`` low), at the test port. A
read request that the held word serves is not a read.

==========================  ==================================================
unit gate                   may be open
==========================  ==================================================
a wrapper's capture gate    in the cycle after a read
(``u_capture_gate``)
a wrapper's tracker gate    in a read and the cycle after it, while the memory
(``u_track_gate``)          test holds the macro, and while the test clears
                            the fail flags (``bist_clear``)
a pass's pipeline gate      while the pass reads a decided block
(``u_pipe_gate``)           (``reading``) and the 4 cycles after it, in which
                            the last pixel passes the four stages
a cost lane's control gate  at a flush, and from a window line of the lane's
(``u_control_gate``)        candidate to 15 cycles after it
a line buffer wrapper's     in a functional read, in a write to the held
held-address gate           address, and while the memory test holds the
(``u_held_gate``)           macro with the flag set
==========================  ==================================================

The memory test holds the macros until its last check has landed, so the
tracker gate needs no cycles after the test. Line 8 of a window loads a
pixel row that reads out over 8 cycles, and line 9 follows in the next
cycle. The row that line 9 completes loads as the first read-out ends and
reads out over 8 more, up to 15 cycles after line 9. The fetch sends
window lines only for a decided block, and only to a lane whose candidate
does not repeat c0, so a lane's gate stays closed through undecided blocks
and through the blocks in which its candidate repeats c0. A lane that
skips a block has finished the block before it on its own lines, so it
meets its next block idle, as after an undecided block.

The testbench checks these rules, and the line buffer's write rule and the
packer's rule below, in every run (Clover-PVA testbench, Checks). The
held-address gate and the packer's byte gates are checked both ways: closed
where the rule does not allow them, and open where it requires them. The
testbench keeps its own held address and flag, loaded and cleared as
described in Memories, and checks that a read request that the held word serves
finds, when its data are due, the word that the macro holds at that
address. After a core reset or a memory test the held address is
undefined until the next functional read, because the memory test may load
it from the functional address pins. A write in that time may open the
gate or leave it closed, since it finds the flag clear either way. The
testbench also checks that in every cycle in which a gate's enable is
high, its input clock pulses, so that no gate above it withholds an edge.
The roots were open for these shares of the three power runs, whole runs
counted:

====================  ======  =======  ========
root gate             idle    quarter  workload
====================  ======  =======  ========
``u_window_root``     0       16.3 %   51.8 %
``u_smoothing_root``  0       38.6 %   53.9 %
``u_line_root``       0.2 %   30.3 %   62.4 %
``u_load_root``       10.2 %  10.2 %   10.2 %
``u_row_root``        54.8 %  55.0 %   55.0 %
``u_map_root``        18.7 %  18.8 %   18.7 %
``u_fabric_root``     0.2 %   0.1 %    0.1 %
====================  ======  =======  ========

Gates on the trunk
~~~~~~~~~~~~~~~~~~

These run on every edge of their clock: the input stage's gates, whose
enables come from the luma stream at the pixel rate, the label map port
phase, the settings gate of the core, the memory-test controller's gate,
the reset synchronizer, the fabric's reset hold (four flops that shift
out a fabric reset and then stay at 0) and every synchronizer of a
crossing. A
synchronizer samples a level from the other domain and has no enable to
gate with.

Registers that load less often
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Seven register groups load less often than their block slots suggest:

* The output vector register loads with a block's first vector and then
  only with the labels of a decided block, because an undecided block
  sends its block vector 64 times.
* The input stage's luma registers load only while the packer may take
  the pixel: in a line's first nine pixels, with the pixel after a line or
  frame mark, and in a line whose first word found a flagged ring slot.
  The marks load with every pixel. The packer writes each pixel into its
  byte of the word (one byte of each frame behind each of seven gates)
  instead of shifting the word, so a pixel clocks 16 of its 112 flops.
* The smoother loads a block's slot number and decide bit only for a
  decided block, or to clear the decide bit of the decided block before
  it. Each decide bit also clears after its block's last record or read.
  An undecided block makes no cost memory access, so its slot numbers may
  go stale.
* The record stage, the comparison stage and the passes time their
  blocks from one phase counter on the row clock. Each stage holds the
  phase at which its position is 0 (its origin, ``record_origin``,
  ``compare_origin`` and each pass's ``origin``), and the position is the
  phase less the origin. An origin moves only at a launch that does not
  come exactly 64 cycles after the stage's launch before, that is at a
  row's first block and after a gap, a flush or a reset. Within a row the
  origins hold, so a block, decided or not, clocks only the phase counter.
* Each pass counts the pixels of a decided block (``count``, which gives
  the pixel stages their positions) behind a gate of its own under the
  smoothing root. The count restarts at a decided block's launch and runs
  while that block's pixels or labels are in the pass, so an undecided
  block never clocks it.
* The smoother holds the records that pass 1 reads in a ring of eight
  entries, written at a rotating pointer, each behind its own gate. Pass
  1 reads the record of eight steps before at the pointer and its right
  neighbour's label in the entry after it, with the same timing as a
  shift register, but a record clocks one entry instead of all eight.
* The line buffers take a luma line only when a flagged block row may read
  it. A line of block row R is written when the ring slot of row R, of row
  R - 1 (for R above 0) or of row R + 1 (for R below the frame's last
  block row) is flagged. The choice is made at the line's first word and
  holds for the whole line. No word of any other line is queued or
  written.

The input stage judges each pixel in the cycle after it arrives, against
the frame and line state that the pixels before it left, and the packer
takes these pixels alone:

===============================================  =========================
pixel                                            byte
===============================================  =========================
the luma frame start (``in_luma_sof`` once an    0, and line 0 opens
``in_vec_sof`` has been accepted)
``in_luma_sol`` without ``in_luma_sof``, while   0, and the next line
fewer than H lines of the frame have begun       opens
a pixel without a mark while a line is open      c mod 8
===============================================  =========================

Here c counts the pixels of the line before the pixel, so the line's first
pixel has c = 0. A line closes at its 1,024th pixel and when a mark cuts
it. The pixel with c = 8w + 7 completes word w straight from the luma
registers, so byte 7 has no register and no gate. A taken pixel writes its
byte only while the line buffers may still take its word: in the line's
first word (c below 8), and in every word of a line in which some ring slot
was flagged when its first word completed. The seven byte gates stay
closed in every other cycle, including the cycles without a pixel and
those of a dropped pixel.

The label map's port is driven from the granted access alone: the write
strobe is high only in a write, the write data come from the pending
vector word or else the bottom-line buffer, and the address is that of the
write or of the granted read, or else the selector's. Between accesses
these pins hold, because the map phase no longer reaches them, and the
macro samples them only when it is enabled.

In scan shift ``scan_en`` opens every gate of both levels.


Clocking and resets
-------------------

=========  ========  ===================  ============
clock      port      func                 shift
=========  ========  ===================  ============
clk        clk       8 ns (or 10 ns)      40 ns
hclk       hclk      20 ns, asynchronous  40 ns
=========  ========  ===================  ============

The constraints define the ``clk`` period once, and every figure that
follows it comes from that definition: the scan pins' 40 % tester share,
the one-period bounds of ``rst_n`` and ``bist_start``, and the bounds of
the crossings, which are the smaller of the two periods. The stream ports'
budgets are absolute times, so at 8 ns the west inputs' 4.0 ns leaves 4.0
ns of the period and the east outputs' 4.5 ns leaves 3.5 ns. The AHB
budgets stay at 10 ns on ``hclk``.

``rst_n`` resets the core domain. It asserts asynchronously and releases
through a two-stage reset synchronizer, so the core leaves reset at the
second rising edge of ``clk`` after ``rst_n`` rises. While the core is in reset, the
stream inputs are ignored, ``out_valid`` is low and the memory test is
idle. After release the core waits for a frame start (see Frame starts
and errors).

A memory test start while the core is in reset starts nothing, whether it
is a rising edge of ``bist_start`` or a CONTROL write. The core holds the
acknowledge of the AHB start high while it is in reset, so the fabric
drops a CONTROL write made then, and also one that it still holds when
``rst_n`` falls. A start counts as one in reset until the third rising
``clk`` edge after ``rst_n`` rises, the core's first edge out of reset. A
rising ``bist_start`` or the end of a CONTROL write's data phase before
that edge starts nothing, and a rising ``bist_start`` after it starts a
test. The acknowledge falls at the fifth rising ``clk`` edge after
``rst_n`` rises, and a CONTROL write whose data phase ends at the third
rising ``hclk`` edge after that ``clk`` edge, or later, starts a test.
This is the fifth ``hclk`` edge after ``rst_n`` rises at 125 MHz and the
sixth at 100 MHz at the latest. After a ``rst_n`` pulse shorter than three
``hclk`` periods the fabric can still hold a start at the release, and
the acknowledge then falls later, so that only a write from the seventh
``hclk`` edge after ``rst_n`` rises is sure to start a test. For a write
between these bounds either outcome is allowed. On silicon a
synchronizer's first stage can take a change one edge late, so an event
close to the core's first edge can go either way, and the ``hclk``
edges can come one later, or two after a short pulse.

``hresetn`` resets the fabric domain. It asserts asynchronously and acts
without an ``hclk`` edge, so a pulse between two rising edges resets the
fabric in full. AHB-Lite releases it synchronously
to ``hclk``, so the fabric logic uses it with no synchronizer, and it is
timed against ``hclk`` like the AHB inputs. The fabric accepts a transfer
in the first cycle after the release. While the fabric is in reset,
``ahb_hreadyout`` is high and no transfer is accepted.

Settings cross from ``hclk`` to ``clk`` under a four-phase request and
acknowledge. When the fabric raises a request it copies its registers
into a transfer register, which holds until the acknowledge. The core
copies the transfer register into its held set when it sees the request,
and acknowledges. A write during a transfer makes the fabric start
another one once the first has finished, so the core always holds a
complete old or new set. The fabric requests a transfer after every
settings write and when its reset ends. A core reset returns the held set
to the defaults and sets a reload flag, which asks the fabric for a
transfer of its current settings. So after a core reset the core uses the
fabric's settings once this reload has arrived, and after a fabric reset
both sides use the defaults. The input stage copies H and the penalty
from the held set at each luma frame start, and the vector store copies
the pass-through mode at each vector frame start. A frame therefore runs
in the pass-through mode that the core held when its vector frame start
was accepted, and on the H and penalty that it held at its luma frame
start. A mode that the core takes between the two starts applies from the
next frame, while H and the penalty of the same transfer apply to this
frame already. A luma frame start comes at least 256 cycles after its
vector frame start, after the frame's first two vector rows, so even a
frame that starts before the reload takes the fabric's H and penalty. The
interface document gives the mode of such a frame (Clover-PVA interface,
Resets).

The interface document gives the latest time at which the core takes each
kind of transfer, and its derivation (Clover-PVA interface, Settings
transfers). SETTINGS_BUSY reads 0 only after the core has taken the
write. So a frame whose vector frame start is accepted before the data
phase of a MODE write ends runs on the old mode, one whose vector frame
start comes after SETTINGS_BUSY has read 0 runs on the new mode, and for
one in between either outcome is allowed.

A fabric reset can cut a handshake at any point, including a pulse too
short for the core's synchronizer to see. A request that the reset cuts
can still reach the core and draw a copy and an acknowledge up to three
``clk`` cycles after the reset begins. The transfer register therefore
has no reset and holds its set while the core may copy it, and the
fabric's acknowledge synchronizer resets to 1. After the release the
fabric holds every transfer for four ``hclk`` edges, by which time the
acknowledge synchronizer carries a sample taken after any such
acknowledge, and then raises its request only once it reads the core's
acknowledge low. The core therefore always sees the request fall and
rise again, and copies a complete set. This relies on ``clk`` being at
least as fast as ``hclk``.

A core reset can cut a handshake after the core's acknowledge and before
the fabric has seen it. The reset clears the acknowledge, the held set and
the loaded flag, but the fabric's request stays high until the fabric
has read an acknowledge. After the release the core can therefore see the
same request again, copy the transfer register once more and raise a
second acknowledge, within 3P of the request's fall if the fabric has
read the first (P is the ``clk`` period). The transfer register still
holds the set that the fabric counted as taken, so this copy is neither
mixed nor stale. The fabric's request is low by then, so it counts no
second transfer, and a reload that it starts for the cleared loaded flag
carries its current settings again. The fabric starts no transfer for three ``hclk`` edges after its request
falls, because samples of its acknowledge synchronizer taken before then
can read the acknowledge that the reset cleared. Its next request
therefore rises only once the core has neither a request nor an
acknowledge left. This relies on 4P, the time within which the second
acknowledge reaches the fabric, being at most two ``hclk`` periods.

Status crosses back through two-stage synchronizers, as levels that are
stable while sampled: the memory test's busy, done and fail bits, its
fail map, and the vector store's copy of the pass-through mode. Each
synchronizer resets with the fabric, so after a fabric reset these
status bits read 0 until the synchronizer has taken the core's level
again. Error events, and the memory-test start written over
AHB, cross as four-phase request and acknowledge handshakes rather than
toggles, because a toggle is flipped back by its sender's reset, so a core
reset alone would set an error bit and a fabric reset alone would start
the memory test. A fabric reset drops the error events that the fabric
has already acknowledged: one whose bit was set before the reset, and
whose request the core has withdrawn by the reset's release, does not set
its bit again. An event that the core still requests at the release is
reported again. ``bist_start`` is an asynchronous pin with its own
synchronizer.

Memory test
-----------

The memory test starts on an AHB write to the control register or a
rising edge of ``bist_start``, whichever comes first. A start while the
test runs is ignored. The test abandons the frame in flight, holds the
output stream idle, keeps every memory enable low for one cycle before and
after it changes A_BIST_EN, and runs March C- on all 11 macros at once
through their BIST ports:

.. code-block:: text

   up(w0) up(r0, w1) up(r1, w0) down(r0, w1) down(r1, w0) up(r0)

Addresses beyond a macro's depth are skipped for it. The controller
broadcasts the address, the command and the background bit, and each
wrapper writes and compares its own data, so only those bits cross the
die. At the end ``bist_done`` rises and stays high until the next start or
a core reset, ``bist_fail`` is high if any macro failed, and the interface
document's status registers give a fail bit for each macro. The core then
waits for a frame start. It accepts a frame start sampled at the ``clk``
edge after the one at which ``bist_done`` rises, or later.

A test takes 10,255 ``clk`` cycles, from the edge at which the controller
takes the start, where its busy flag (STATUS bit BIST_BUSY) rises, to the
edge at which ``bist_done`` rises and the busy flag falls:

=======  ======  =====================================================
phase    cycles  what happens
=======  ======  =====================================================
stop     4       the flush stops the core's memory requests, and
                 A_BIST_EN rises at the phase's last edge
enter    2       A_BIST_EN is high and every memory enable low
march    10,240  ten operations at each of 1,024 addresses, one a cycle
drain    8       the last compares land and the fail bits load from
                 the wrappers at every edge, and A_BIST_EN falls at
                 the phase's last edge
leave    1       every memory enable is low, and ``bist_done`` rises
=======  ======  =====================================================

The march has no idle cycle between its elements. The address counter
wraps round into an element that runs in the direction of the one before,
and holds its address into one that turns round. The macros with fewer
than 1,024 words take their part of the march inside the same cycles.

The controller takes a start at the third rising ``clk`` edge after its
event, the edge after the start's two synchronizer stages. The event is
the rising edge of ``bist_start``, or the ``hclk`` edge that ends the data
phase of the CONTROL write, and the earlier of the two when both come.
``bist_done`` therefore rises at the 10,258th rising ``clk`` edge after
the event, 82.06 µs at 125 MHz and 102.58 µs at 100 MHz. On silicon the
first stage can sample the event inside its setup window and take it one
edge later, at the 10,259th.

From the start edge to the drain, ``bist_done``, ``bist_fail`` and the fail
bits are 0, also in a test that finds a fault, because a wrapper's fail
flag reaches them only in the drain. Their last load in the drain gives
the test's result, which they hold until the next start or a core reset.

A core reset during the test is the one exception to the rule on
A_BIST_EN: the reset drops A_BIST_EN and the test's enables in the same
cycle. An access cut so can leave one word of a macro corrupt. Every word
is written before it is read after the reset, so no output depends on it.

Test modes
----------

=======  ========================  ==============================
mode     case analysis             purpose
=======  ========================  ==============================
func     test_mode 0, scan_en 0    normal operation
shift    test_mode 1, scan_en 1    scan shift at 25 MHz
=======  ========================  ==============================

Scan is full: every flop is on a chain except the 30 spare flops, which
a metal fix stitches in when it uses one. Each clock domain has its own
chains, so no chain crosses domains and no lockup latch is needed. In
releases 1.3 and 1.4 the chains hold 7,196 flops:

=======  =====  ==========
chain    clock  flops
=======  =====  ==========
0 to 6   clk    1,014 each
7        hclk   98
=======  =====  ==========

Every clock gate is ``sg13g2_slgcp_1`` with its test enable on
``scan_en``. In test mode the reset synchronizers are bypassed, so
``rst_n`` resets the core directly. During scan shift ``scan_en`` holds
the functional and BIST memory enables low, and ``test_mode`` holds
A_BIST_EN low, so the kit's rule on A_BIST_EN changes is kept.

With ``test_mode`` high and ``scan_en`` low, the capture state of scan
test, the core works as in the functional mode apart from these two
effects of ``test_mode``. The core leaves reset as ``rst_n`` rises, and its
first cycle out of reset is the next rising edge of ``clk``. A memory test
started in this state runs its course with A_BIST_EN low, so it writes and
checks no macro and reports no fault.
