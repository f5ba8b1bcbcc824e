Clover-PVA interface
====================

This document gives what is seen at the ports and registers of
``clover_pva``, fully enough to verify the block from. The function and the
stream rules are in the Clover-PVA specification.

Ports
-----

===================  ====  =====  ======  ==========================================
port                 dir   bits   clock   meaning
===================  ====  =====  ======  ==========================================
clk                  in    1              core clock, 125 MHz (or 100 MHz)
rst_n                in    1      async   core reset, active low
hclk                 in    1              fabric clock, 50 MHz
hresetn              in    1      hclk    fabric reset, active low, released
                                          synchronously to hclk
in_luma_valid        in    1      clk     a pixel of each frame is present
in_luma_prev         in    8      clk     previous-frame luma
in_luma_next         in    8      clk     next-frame luma
in_luma_sof          in    1      clk     first pixel of the frame
in_luma_sol          in    1      clk     first pixel of a line
in_vec_valid         in    1      clk     a block vector is present
in_vec_data          in    16     clk     block vector, y in 15:8, x in 7:0
in_vec_flag          in    1      clk     the block lies in an edge band
in_vec_sof           in    1      clk     first vector of the frame
in_vec_sol           in    1      clk     first vector of a block row
out_valid            out   1      clk     an output vector is present
out_vector           out   16     clk     pixel vector, y in 15:8, x in 7:0
out_sob              out   1      clk     first vector of a block
out_sof              out   1      clk     first vector of the frame
ahb_hsel             in    1      hclk    AHB-Lite slave select
ahb_haddr            in    12     hclk    byte address
ahb_htrans           in    2      hclk    transfer type
ahb_hwrite           in    1      hclk    write
ahb_hsize            in    3      hclk    transfer size
ahb_hwdata           in    32     hclk    write data
ahb_hready           in    1      hclk    the bus's ready
ahb_hreadyout        out   1      hclk    this slave's ready, always high
ahb_hresp            out   1      hclk    response, always OKAY (0)
ahb_hrdata           out   32     hclk    read data
test_mode            in    1      static  test mode: bypasses reset synchronizers,
                                          holds A_BIST_EN low
scan_en              in    1      clk     scan shift enable
scan_in              in    8      clk     scan chain inputs (chain 7 on hclk)
scan_out             out   8      clk     scan chain outputs (chain 7 on hclk)
bist_start           in    1      async   a rising edge starts the memory test
bist_done            out   1      clk     the memory test has finished
bist_fail            out   1      clk     the memory test found a fault
===================  ====  =====  ======  ==========================================

Every output is driven by a register, so no input reaches an output in the
same cycle. In the functional mode ``test_mode`` and ``scan_en`` are low
and ``scan_out`` is undefined.

``bist_start`` is sampled on ``clk``, so a pulse between two edges starts
nothing. Hold ``bist_start`` low for at least two ``clk`` cycles before a
rise and high for at least two ``clk`` cycles after it.

Stream timing
-------------

The stream inputs are sampled at the rising edge of ``clk`` when their
valid is high; the marks and data are ignored while valid is low. There is
no back-pressure. The rules that the source keeps (line period, blanking,
the deadlines of the vector rows) and the outcome when it breaks them are
given in the specification, under Picture and streams.

``out_valid``, ``out_vector``, ``out_sob`` and ``out_sof`` change only at
the rising edge of ``clk``. ``out_sob`` and ``out_sof`` are low while
``out_valid`` is low. ``out_vector`` holds its last value while
``out_valid`` is low.

Registers
---------

The registers sit on AHB-Lite in the fabric domain. Every transfer takes
one cycle with no wait state and an OKAY response. The address decodes
``ahb_haddr[11:2]`` in full, so no register has an alias. The read
multiplexer selects STATUS, bit 4 included, only when ``ahb_haddr[11:2]``
equals 4. A write writes the whole register, whatever ``ahb_hsize`` says,
so software must use word transfers. Addresses with no register read as
zero and ignore writes, and so do the bits of a register that the table
lists in no field, except that FRAME_HEIGHT compares the whole written
word with its limits. IDLE and BUSY transfers do nothing.

========  ============  ======  ============  ===================================
offset    name          access  reset         fields
========  ============  ======  ============  ===================================
0x000     ID            RO      0x50564103    31:8 0x505641, the block's
                                              code; 7:0 REVISION, 3 in
                                              releases 1.2 and 1.3
0x004     FRAME_HEIGHT  RW      1080          10:3 block rows times 8, with
                                              bits 2:0 read as 0. A written
                                              word below 24 is stored as 24,
                                              and one above 1080, bits 31:11
                                              included, as 1080.
0x008     PENALTY       RW      8             4:0 ICM penalty
0x00C     CONTROL       WO      0             0 BIST_START: writing 1 starts the
                                              memory test; reads as 0
0x010     STATUS        RO      0             0 SETTINGS_BUSY, 1 BIST_BUSY,
                                              2 BIST_DONE, 3 BIST_FAIL,
                                              4 PASS_THROUGH_ACTIVE
0x014     BIST_FAIL     RO      0             10:0 a fail bit per macro
0x018     ERROR         W1C     0             0 LUMA_ERROR, 1 VECTOR_ERROR
0x01C     MODE          RW      0             0 PASS_THROUGH: every block of a
                                              frame is treated as unflagged
========  ============  ======  ============  ===================================

The fail bits of the BIST_FAIL register are, from bit 0: u_line_prev0 to u_line_prev3,
u_line_next0 to u_line_next3, u_cand_mem, u_cost_mem, u_label_map.

FRAME_HEIGHT, PENALTY and MODE are the settings. SETTINGS_BUSY is high
from a settings write until the core has taken that write's values into
its held set. A bit of ERROR is set by an error event in the core and
cleared by writing 1 to it. A set and a clear in the same cycle leave it
set. A read returns ERROR as it is after the ``hclk`` edge that ends its
address phase, so a clear whose data phase ends at the edge at which a
read first returns a bit set leaves that bit set.

FRAME_HEIGHT and PENALTY take effect at the next luma frame start after
the core has taken them. PASS_THROUGH takes effect at the next
``in_vec_sof`` that the core accepts after it has taken the bit, because
a frame's first vector rows, which carry its flags, arrive before its
luma (see the specification, under Settings and Clocking and resets).
A frame keeps that mode to its last vector. A frame whose ``in_vec_sof``
is accepted before the data phase of a MODE write ends runs on the old
mode, and one whose ``in_vec_sof`` comes after SETTINGS_BUSY has read 0
following the write runs on the new mode. For one in between, the order
is free. In a frame
with PASS_THROUGH set, the output is that of a frame whose flags are all
low: every pixel carries its block vector, with unchanged timing.

REVISION is set by the metal connection of sixteen tie cells, a
tie-high and a tie-low cell for each bit (see the integration notes), so
that a metal-only change can give a new value. It is 1 in release 1.0, 2
in release 1.1 and 3 in release 1.2, in which bit 0 moves from its
tie-low to its tie-high cell.

REVISION identifies the function and the register map that firmware
sees, not the layout. Release 1.3 is a new layout of release 1.2's
function at lower power, and release 1.4 a new layout of the same function
that also runs at 125 MHz. Both have the same registers and ID, so they
read 3 as well. Firmware treats the three alike. The integration notes say
how the chip team tells the layouts apart.

Settings transfers
~~~~~~~~~~~~~~~~~~

The fabric sends FRAME_HEIGHT, PENALTY and MODE to the core in a settings
transfer, under a four-phase request and acknowledge (see the
specification, Clocking and resets). The core copies the transfer and
raises its acknowledge at the third rising ``clk`` edge after the request
rises, behind the two stages of its synchronizer. On silicon the
constraints give the request up to one ``clk`` period P to reach the
first stage, so the copy can come one edge later, at most 4P after the
request rises. The core answers a fall of the request within 4P in the
same way, and the fabric changes the request again at the second ``hclk``
edge after the first one that comes at least P after the core's answer,
but raises it no earlier than the fourth ``hclk`` edge after its fall (see
the specification, Clocking and resets).
A change of the request is therefore followed by the next at most 80 ns
(four ``hclk`` cycles) later at 125 MHz, where 5P is two ``hclk`` cycles,
and at most 100 ns later at 100 MHz.

The core takes each kind of transfer within these times:

=============  ========================  ========================  =======  =======
transfer       counted from              at most                   125 MHz  100 MHz
=============  ========================  ========================  =======  =======
lone write     the end of its data       20 ns + 4P                52 ns    60 ns
               phase
waiting write  the end of its data       two request changes + 4P  192 ns   240 ns
               phase
reload         the rise of ``rst_n``     6P                        48 ns    60 ns
fabric reset   the rise of ``hresetn``   100 ns + 4P               132 ns   140 ns
=============  ========================  ========================  =======  =======

A transfer is in flight from the rise of its request until the fabric
reads the core's acknowledge low, and at least until the third ``hclk``
edge after the request falls. A lone write is a settings write that finds
no transfer in flight, and its
request rises at the ``hclk`` edge after the one that ends its data phase.
A waiting write finds a transfer in flight, whose request rose at the
latest at the end of the write's data phase. It waits for that request to
fall and for the core's acknowledge to follow, and its own request rises
at the next change. With ``rst_n`` low for at least ten ``clk`` cycles
the fabric has raised the reload's request before the release. A core
reset that falls while the core's acknowledge of a transfer is high is
the exception. The fabric then drops that transfer's request up to 2H + P
after the fall of ``rst_n`` (H is the ``hclk`` period) and raises the
reload's request at the fourth ``hclk`` edge after that, so the request
is sure to be raised at the release only if ``rst_n`` stays low for at
least 6H (120 ns, or 15 ``clk`` cycles at 125 MHz and 12 at 100 MHz).
Once the request is raised at the release, the
core copies it at the fifth rising ``clk`` edge after ``rst_n`` rises,
after the two stages of the reset synchronizer and the two of the
request's. On silicon the reset synchronizer's first stage can take the
rise an edge later, which gives the sixth. In test mode, with the reset
synchronizer bypassed, the core copies it at the third. After a fabric
reset the fabric holds back its request for four ``hclk`` edges, and the
request rises at the fifth ``hclk`` edge after the release.

Status synchronizers
~~~~~~~~~~~~~~~~~~~~

STATUS bits 1 to 4 (BIST_BUSY, BIST_DONE, the BIST_FAIL bit and
PASS_THROUGH_ACTIVE) and the fail bits of the BIST_FAIL register (0x014)
follow levels in the core through two-stage synchronizers on ``hclk``. A
read takes them at the ``hclk`` edge that ends its address phase, and
this document counts such a read by that edge, in rising ``hclk`` edges
after an event. A read at edge 3 is one whose address phase ends at the third
rising edge after the event. After the core changes one of these levels,
a read returns:

==========  ============================  ==================================
read at     simulation (zero delay),      silicon, edges counted from the
edge        edges counted from the        change's arrival at the first
            change                        stage
==========  ============================  ==================================
1 or 2      the old or the new value      the old value
3           the new value                 the old or the new value
4 or later  the new value                 the new value
==========  ============================  ==================================

On silicon the first stage can sample the change inside its setup window
and settle to the old value, and it then takes the new one an edge later.
The constraints bound the path from the core's register to the first
stage at the smaller of the two periods (8 ns at 125 MHz, 10 ns at
100 MHz), at most half an ``hclk`` period. The change therefore reaches the
first stage before the second edge after the core's change, and a read at
edge 5 after the core's change returns the new value.

A core reset clears STATUS bits 2 to 4 (BIST_DONE, the BIST_FAIL bit and
PASS_THROUGH_ACTIVE) when ``rst_n`` falls, and they stay clear while the
core is in reset. The fall is the change, so reads follow the table from
it, for a pulse of any length.

Every status synchronizer resets with the fabric, so that no bit reads an
unknown value after power-up. A read at edge 1 or 2 after ``hresetn``
rises therefore returns 0 in STATUS bits 1 to 4 and in the BIST_FAIL
register, whatever the core's state. Firmware must discard STATUS bits 1
to 4 and the BIST_FAIL register from any read at those two edges. From
edge 3 they follow the table above, with a change that the core made
during the fabric reset counted as made at the release.

Reads during a memory test
~~~~~~~~~~~~~~~~~~~~~~~~~~

At the ``clk`` edge at which the controller takes a start, BIST_BUSY rises,
and BIST_DONE, the BIST_FAIL bit and the fail bits of the BIST_FAIL
register clear. The fail bits and the BIST_FAIL bit then hold 0 until the
test's drain, in which they load the result at each of the eight edges
before the one at which ``bist_done`` rises. BIST_BUSY falls and BIST_DONE
rises at the edge at which ``bist_done`` rises. The specification (Memory
test) gives the test's length and when the controller takes a start. With
reads counted from these changes as under Status synchronizers:

=============================  ===============  =================
read                           STATUS bits 3:1  BIST_FAIL
=============================  ===============  =================
from the start to the drain    0b001            0x000
after the test                 0b010 or 0b110   the test's result
=============================  ===============  =================

A read of BIST_FAIL during a test therefore returns 0, also in a test that
finds a fault, and tells you nothing about the test or the one before it.
Take the result from a read at which BIST_DONE reads 1.

PASS_THROUGH_ACTIVE
~~~~~~~~~~~~~~~~~~~

PASS_THROUGH_ACTIVE (STATUS bit 4) gives the mode of the frame that the
core started last, that is, the PASS_THROUGH value that the core held when
it accepted that frame's ``in_vec_sof``. The vector store keeps this mode
in a register, the core's copy, which loads at the ``clk`` edge after the
one that samples an accepted ``in_vec_sof`` and clears when ``rst_n``
falls. Nothing else changes the copy. A MODE write, the fall of
SETTINGS_BUSY, a frame start dropped as late, a memory test and a fabric
reset leave it as it is. The bit follows the copy as given under Status
synchronizers, and it also reads 0 at edges 1 and 2 after a fabric reset.

Around a MODE write the bit follows the rule for frames given above. A
frame whose ``in_vec_sof`` is accepted before the data phase of the write
ends shows the old mode, and one whose ``in_vec_sof`` comes after
SETTINGS_BUSY has read 0 shows the new mode. For a frame in between, the
bit shows whichever mode the frame runs on, because the vector store's
flags and the bit come from the same register.

A read of the bit past the lag tells you the mode in which the core takes
the vectors of the frame that it started last, and so from which frame a
MODE write took effect. It does not tell you:

- that the output is in that mode. The bit changes at the frame start,
  not when the last vector of the previous frame leaves, so it can read 1
  while the previous frame's per-pixel vectors are still leaving, and 0
  while those of a pass-through frame are.
- that a frame is running. A memory test abandons the frame in flight but
  does not load the copy, so the bit keeps that frame's mode through the
  test and until the next accepted frame start.
- which mode the next frame runs on. That follows MODE and SETTINGS_BUSY
  by the rule for frames given above.

In release 1.1 bit 4 always read 0. Firmware written for it that polls
STATUS for an exact value, for example waiting for STATUS to equal 0x4
(BIST_DONE alone), must mask the bits that it polls, because bit 4 can
now read 1. To wait for a passed memory test, compare STATUS AND 0xE with
0x4.

The bit around the resets, with reads counted as under Status
synchronizers:

==============================  ===============================================
event                           PASS_THROUGH_ACTIVE
==============================  ===============================================
``rst_n`` low (core alone)      The core's copy clears when ``rst_n`` falls.
                                In simulation a read at edge 3 after the fall
                                or later returns 0, and on silicon a read at
                                edge 4 after the clear reaches the first
                                stage.
``rst_n`` released              The release does not change the copy, so
                                reads keep to the table counted from the fall
                                of ``rst_n``, whatever the pulse's length. A
                                read at edge 1 or 2 after the fall can return
                                the old mode, also when it comes after the
                                release, and later reads return 0 until the
                                copy changes at a frame start. The core holds
                                the mode clear until the settings reload, so
                                the first frame that can set the bit is the
                                first whose ``in_vec_sof`` is accepted after
                                the reload with PASS_THROUGH set.
``hresetn`` low (fabric alone)  No read is accepted, and the synchronizer is
                                held at 0. The core is not reset. It keeps
                                running on its held settings, so a frame that
                                it accepts during the reset loads the held
                                mode into the copy, as at any frame start.
``hresetn`` released            A read at edge 1 or 2 after the release
                                returns 0, whatever the core's copy holds,
                                because the synchronizer starts from its
                                reset value. From edge 3 the bit shows the
                                copy again, which the fabric reset itself
                                does not change. At each later frame start
                                the copy takes the mode that the core holds
                                then, and that mode follows the settings
                                transfers in the order that the core takes
                                them (see Resets, ``hresetn`` released). The
                                first is the transfer that the release
                                starts, which carries MODE as it is when
                                that transfer starts. A MODE write whose
                                data phase ends after then goes in a later
                                one, and the bit shows the written mode only
                                from the first frame start accepted after
                                the core has taken that later transfer.
==============================  ===============================================

Resets
------

==============================  ===============================================
event                           outcome
==============================  ===============================================
``rst_n`` low (core alone)      Core logic resets at once, ``out_valid`` falls,
                                the memory test stops, ``bist_done`` and
                                ``bist_fail`` fall. Stream inputs are ignored.
                                The core's held settings return to the
                                defaults, PASS_THROUGH clear. The fabric keeps
                                its registers, MODE included.
``rst_n`` released              The reset synchronizer ends the core's reset
                                at the second rising ``clk`` edge after
                                ``rst_n`` rises. Stream inputs sampled at
                                those two edges are ignored, and a frame start
                                sampled at the third edge, the core's first
                                cycle out of reset, is accepted. The core asks
                                the fabric for its settings and waits for
                                ``in_vec_sof``, then ``in_luma_sof``. The
                                fabric's settings, MODE included, arrive in
                                the reload (see Settings transfers for its
                                latest time). A frame whose ``in_vec_sof`` is
                                accepted before the reload runs without
                                pass-through, and one accepted after it runs
                                on the fabric's MODE. Every frame runs on the
                                fabric's FRAME_HEIGHT and PENALTY, which it
                                takes at its ``in_luma_sof``.
``hresetn`` low (fabric alone)  Registers return to their reset values (MODE
                                to 0), ERROR clears, ``ahb_hreadyout`` is high
                                and no transfer is accepted. The core keeps
                                running on its held settings, pass-through
                                mode included.
``hresetn`` released            An AHB transfer whose address phase ends at
                                the first ``hclk`` edge after the release is
                                accepted. The fabric sends its settings to
                                the core in a settings transfer once it has
                                seen the core's acknowledge low, so a reset
                                that cuts a handshake never leaves the core
                                with a mixed or stale set. This settings
                                transfer carries the registers as they are
                                when it starts: the defaults, or a value
                                whose write's data phase ended before then.
                                Settings transfers gives the latest time at
                                which the core takes it. A settings write
                                whose data phase ends after it has started
                                goes in a later settings transfer, and the
                                core takes the transfers in order. A frame
                                runs on the mode that the core holds at its
                                ``in_vec_sof`` and on the height and penalty
                                that it holds at its ``in_luma_sof``. A frame
                                whose ``in_vec_sof`` comes before the reset's
                                settings transfer is taken keeps its old
                                mode. A frame whose ``in_vec_sof`` comes
                                after it runs on the MODE that this transfer
                                carried, which is 0 unless a MODE write's
                                data phase ended before it started, until
                                the core has taken the transfer that
                                carries a later MODE write. A write of
                                PASS_THROUGH that misses the reset's
                                transfer therefore leaves the frames
                                accepted between the two transfers without
                                pass-through.
==============================  ===============================================

Requests that meet
------------------

===========================================  =======================================
requests                                     outcome
===========================================  =======================================
AHB write of BIST_START and a rising         One memory test runs. A start while the
``bist_start`` in the same or close cycles   test runs is ignored.
Memory test start while a frame is in        The frame is abandoned, the output stream
flight                                       stops at a cycle boundary (possibly in
                                             mid-block), and the core waits for the
                                             next frame start after the test.
A frame start sampled at the ``clk`` edge    The frame start is accepted and then
at which the memory test controller takes    abandoned, and PASS_THROUGH_ACTIVE
a start                                      takes its mode.
Settings write while a frame is in flight    The frame finishes on its own settings.
                                             A new FRAME_HEIGHT or PENALTY applies
                                             from the next luma frame start after
                                             the transfer, a new MODE from the next
                                             accepted ``in_vec_sof`` after it.
MODE write and a FRAME_HEIGHT or PENALTY     Each write starts a transfer, or joins
write, taken by the core between a frame's   one that waits behind a transfer in
``in_vec_sof`` and ``in_luma_sof``           flight. Whatever transfer carries them,
                                             if the core takes it between a frame's
                                             ``in_vec_sof`` and ``in_luma_sof``, the
                                             frame runs on the new height and
                                             penalty and the old mode, and the new
                                             mode applies from the next frame.
MODE write and a memory test                 The test abandons the frame in flight.
                                             The core keeps its held mode, and the
                                             next frame start after the test uses
                                             the latest mode that the core has
                                             taken.
Two settings writes during one transfer      The second write starts a second
                                             transfer after the first ends. The core
                                             sees the old set, then possibly the set
                                             with only the first write, then the set
                                             with both, never a mix of one
                                             register's bits.
A line-buffer write and a window read on     The read goes first. The write waits in
one bank                                     a two-word queue for a cycle in which
                                             neither frame's read uses that bank;
                                             the fixed read schedule leaves one at
                                             least every 12 cycles.
Vector input and the sequencer's reads on    The vector input never stalls. Packed
the label map                                vectors are written in fixed cycles that
                                             the reads leave free.
Write to ERROR and an error event in the     The bit stays set.
same cycle
``in_vec_sof`` and ``in_luma_sof`` after a   ``in_luma_sof`` is ignored until an
reset or a memory test                       ``in_vec_sof`` has been accepted.
===========================================  =======================================
