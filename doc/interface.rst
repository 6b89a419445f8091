=============
RDS interface
=============

The block has four stream ports and one AXI4 read port. Commands arrive on a
64-bit stream from the south and responses leave on a second one beside it.
Frame data is read over the 256-bit fabric port on the north edge, the two
live preview streams enter on the west edge, and tile rows and live segments
leave on the 128-bit ISP stream on the east edge. Every port runs on core_clk
except the live inputs, which run on cam_clk.

The parameter ``NUM_CONTEXTS`` (default 4, legal 3 to 6) sets the number of
frame contexts. The reference for how the block works inside is the Plan.

A derivative with a deeper reorder ring, ``rds_deep``, has the same ports and
behaviour except where section rds_deep states otherwise.

Ports
=====

=================  ====  =====  ========  ============================================================
Port               Dir   Width  Clock     Meaning
=================  ====  =====  ========  ============================================================
core_clk           in    1                800 MHz (6400 grade) or 937.5 MHz (7500 grade)
cam_clk            in    1                533 MHz, asynchronous to core_clk
core_rst_n         in    1                core reset, active low, asynchronous assertion
cam_rst_n          in    1                camera reset, active low, asynchronous assertion
cmd_tvalid         in    1      core      command word valid
cmd_tready         out   1      core      command word taken
cmd_tdata          in    64     core      command word
cmd_tlast          in    1      core      last word of a command packet, no other effect
cmd_rsp_tvalid     out   1      core      response word valid
cmd_rsp_tready     in    1      core      response word taken
cmd_rsp_tdata      out   64     core      response word
cmd_rsp_tlast      out   1      core      always 1, every response is one word
cmd_irq            out   1      core      a response other than STATUS has been queued
mem_arvalid        out   1      core      read address valid
mem_arready        in    1      core      read address taken
mem_araddr         out   40     core      byte address, a multiple of 32
mem_arlen          out   8      core      beats minus one
mem_arsize         out   3      core      always 5 (32 bytes)
mem_arburst        out   2      core      always 1 (INCR)
mem_arid           out   4      core      burst ID
mem_rvalid         in    1      core      read beat valid
mem_rready         out   1      core      1 whenever the core side is out of reset
mem_rdata          in    256    core      read beat
mem_rid            in    4      core      ID of the beat
mem_rresp          in    2      core      0 OKAY, any other value marks a read error
mem_rlast          in    1      core      last beat of a burst, checked against the burst length
live0_tvalid       in    1      cam       live word valid
live0_tready       out   1      cam       live word taken
live0_tdata        in    64     cam       four pixels, pixel 0 in bits 15:0
live0_tlast        in    1      cam       last word of a line
live0_tuser        in    1      cam       frame start, on the first word of a frame's first line
live1_*                                   same ports as live0_*
isp_tvalid         out   1      core      ISP beat valid
isp_tready         in    1      core      ISP beat taken
isp_tdata          out   128    core      eight pixels, lane i in bits 16i + 15 to 16i
isp_tid            out   4      core      source of the packet
isp_tuser          out   4      core      line and tile flags
isp_tlast          out   1      core      last beat of a packet
scan_en            in    1                scan shift enable, 0 in functional mode
test_mode          in    1                test mode, 0 in functional mode
scan_in            in    10               scan chain inputs
scan_out           out   10               scan chain outputs
=================  ====  =====  ========  ============================================================

In rds_deep the burst IDs are 5 bits wide (mem_arid[4:0], mem_rid[4:0]) and
core_clk runs at 937.5 MHz only. Every other port is as above (see rds_deep).

Every data and valid input is registered next to its pin, and every output
comes straight from a flop, with two exceptions. mem_arsize and mem_arburst are
constants, and liveN_tready is a registered ready ANDed with the block's
synchronized cam reset, so it falls as soon as either reset is asserted rather
than at the next cam_clk edge. The ready inputs (cmd_rsp_tready, mem_arready,
isp_tready) reach only the output register enables and the pop of their own
port logic. All streams follow the AXI4-Stream and AXI4 handshake, so a valid
output stays high with its payload stable until it is taken, and no valid
depends on the ready of the same port.

Command stream
==============

Every command is one 64-bit word and words are carried out in order. A packet
is one or more words ending with cmd_tlast, which has no effect on the
commands. cmd_tready is low in reset, while the decoder holds a word, and while
the response queue is full (8 words behind the one offered on cmd_rsp), for
every word, IRQ_CLEAR included. With cmd_rsp_tready held high, cmd_tready is
never low for more than 86 cycles in a row, and never for more than 16 unless a
START is waiting for the ring checks (see Commands).

cmd_tready is a flop and the decoder holds one word at a time. With
cmd_rsp_tready high the next word is taken the number of cycles below after
the word before it. cmd_tready is low for one cycle less.

==============================================================  ===========  ===========
Word                                                            Release 1.1  Release 1.0
==============================================================  ===========  ===========
IRQ_CLEAR                                                       3            3
refused by the decoder (BAD_OPCODE, BAD_CONTEXT)                4            4
WRITE or ABORT taken, ABORT ignored                             5            5
WRITE or ABORT refused, STATUS                                  6            6
START refused with BUSY                                         6            6
START refused before the ring checks (FORMAT to RING)           8            8
START accepted                                                  86           7
START refused with RING by the ring checks                      87           8
==============================================================  ===========  ===========

=======  ===========  ======================================================================
Bits     Field        Meaning
=======  ===========  ======================================================================
63:60    opcode       1 WRITE, 2 START, 3 ABORT, 4 STATUS, 5 IRQ_CLEAR, others illegal
59:56    context      0 to NUM_CONTEXTS - 1, ignored by IRQ_CLEAR
55:48    register     register number, WRITE only
47:0     value        WRITE only, bits above the register's width are ignored
=======  ===========  ======================================================================

Context registers
=================

Each context holds its own copy of these registers. They reset to 0, are
written by WRITE and cannot be read back. Their values are checked and used at
START. The check names the refusal reason given when a rule fails.

===  ============  ======================  ================================================================
No.  Name          Bits                    Rule at START (reason when broken)
===  ============  ======================  ================================================================
0    RING_BASE     39:0                    multiple of 32 (ALIGN), RING_BASE + RING_SIZE at most 2^40 (RING)
1    RING_SIZE     39:0                    multiple of 32 (ALIGN), nonzero (RING), a multiple of STRIDE and at least height x STRIDE (RING, ring checks)
2    STRIDE        23:0                    multiple of 32 (ALIGN), at least the line's bytes (STRIDE)
3    FRAME_ADDR    39:0                    multiple of 32 (ALIGN), RING_BASE <= FRAME_ADDR < RING_BASE + RING_SIZE (RING), r + line bytes at most STRIDE (RING, ring checks)
4    FRAME_SIZE    | 15:0 width            width a multiple of 8 and at least 128, height even and at least 64 (SIZE)
                   | 31:16 height
5    FORMAT        1:0                     0 RAW10, 1 RAW12, 2 RAW16, 3 refused (FORMAT)
6    BUDGET        | 31:0 budget           any value, the budget counted in core_clk cycles. Bit 32 exists
                   | 32 AT_DEADLINE_ABORT  in rds_deep from release 3.2 (see rds_deep)
                   | 47:33 ignored
===  ============  ======================  ================================================================

A line holds width x 5/4 bytes in RAW10, width x 3/2 in RAW12 and width x 2 in
RAW16. FRAME_ADDR is the address of frame row 0, and r is the remainder of
FRAME_ADDR - RING_BASE divided by STRIDE, the offset of the frame within its
line. r may be nonzero, for example behind a line header. With every rule met,
each fabric read of the job lies in [RING_BASE, RING_BASE + RING_SIZE), as the
Plan derives in section Ring rules at START. The rules marked ring checks need
a division and are checked last.

No rule on these registers is left unchecked. Release 1.0 did not check
RING_BASE + RING_SIZE against 2^40, RING_SIZE against STRIDE and height, or r,
and a job that broke one of them could read past the ring's end or wrap at
2^40 into low memory.

AT_DEADLINE_ABORT chooses what a job does once it has passed its deadline. With
the bit 0 the job runs to its end, as in release 3.1. With the bit 1 the job is
aborted in the cycle in which it misses, exactly as an ABORT taken in that cycle
would abort it (see Abort). A WRITE while the context is busy is refused with
BUSY and changes nothing, so the bit that counts is the one held at the job's
START, and it is fixed for the whole job.

Commands
========

=========  ==========================================================================================
Command    Effect
=========  ==========================================================================================
WRITE      writes the register, no response. Refused with BAD_REGISTER above register 6, then with BUSY while the context is busy, leaving the register unchanged
START      starts a job if the context is idle and every rule holds, no response at the start. The deadline is loaded as the time count plus BUDGET bits 31:0 and the job flags are cleared
ABORT      stops a running job at the end of its current tile (see Abort). Refused with IDLE on an idle context
STATUS     one STATUS response for the context
IRQ_CLEAR  clears cmd_irq, no response
=========  ==========================================================================================

The decoder checks the opcode first and refuses an illegal one with
BAD_OPCODE. It then refuses a WRITE, START, ABORT or STATUS to a context number
of NUM_CONTEXTS or more with BAD_CONTEXT. IRQ_CLEAR ignores the context field.
A refused command changes nothing.

A context is busy from the START that it takes until the job's JOB_END is
queued. A START is checked in this order and refused with the first reason
that applies: BAD_CONTEXT, BUSY, FORMAT, SIZE, ALIGN, STRIDE, RING. The ring
checks come last and run only when every other rule holds. They are made by
one checker that the contexts share, and the START waits for them, so an
accepted START and one refused by them are answered later than the others
(see Command stream). The deadline is loaded when the START is accepted, 79
cycles later than in release 1.0.

Abort
-----

After an ABORT the rows of the tile that the walker is in are still fetched and
sent, the last with tile end, and no further row is issued. If the walker is
exactly at a tile boundary, with no row of the next tile granted, no further
row is issued at all. JOB_END with the aborted flag is sent once every issued
row has left the ISP port.

=========================================  ===========================================================
Context when the ABORT arrives             Outcome
=========================================  ===========================================================
idle                                       REFUSED with IDLE
running, walker inside a tile              tile completed, then JOB_END with the aborted flag
running, walker at a tile boundary         no further row, JOB_END with the aborted flag
walker finished, rows still to leave       rows sent as usual, JOB_END with the aborted flag
aborting                                   ignored, no response
JOB_END requested but not yet queued       ignored, no response, flags unchanged
=========================================  ===========================================================

In rds_deep from release 3.2 a job whose AT_DEADLINE_ABORT bit is 1 is also
aborted when it passes its deadline. In the cycle in which the missed flag is
set and the DEADLINE_MISS response is raised, the context does what an ABORT
taken in that cycle does, and the rows that it still sends follow the rules
above. This abort sends no response of its own, as a taken ABORT sends none.
The job's JOB_END then carries the aborted flag and the missed flag, and it
follows the DEADLINE_MISS response.

=========================================  ======================================================================
Context when the deadline passes           Outcome with AT_DEADLINE_ABORT 1
=========================================  ======================================================================
running, walker inside a tile              tile completed, then JOB_END with the aborted and missed flags
running, walker at a tile boundary         no further row, JOB_END with the aborted and missed flags
walker finished, rows still to leave       rows sent as usual, JOB_END with the aborted and missed flags
aborting                                   DEADLINE_MISS and the missed flag as in release 3.1, nothing more
JOB_END requested but not yet queued       does not occur, since the deadline is no longer watched
=========================================  ======================================================================

The deadline is watched from the job's START up to the cycle in which its end
is requested. A miss in that last cycle still counts, and with the bit 1 it
also sets the aborted flag, as an ABORT taken in that cycle would.

STATUS reports state 2 (aborting) from the ABORT, or from the miss that aborts
the job, until the JOB_END is queued.

Response stream
===============

Every response is one word with cmd_rsp_tlast high. Bits 63:60 give the type
and bits 43:32 are always 0.

================  ======================  =============  ======================  ===============
Type (63:60)      59:56                   55:48          47:44                   31:0
================  ======================  =============  ======================  ===============
1 JOB_END         context                 job flags      0                       tiles completed
2 REFUSED         bits 59:56 of the word  reason code    opcode of the word      0
3 DEADLINE_MISS   context                 0              0                       0
4 STATUS          context                 job flags      state                   tiles completed
5 LIVE_ERROR      live stream (0 or 1)    1              0                       0
================  ======================  =============  ======================  ===============

The state is 0 idle, 1 running or 2 aborting. REFUSED copies bits 59:56 of
the refused word whatever the reason, BAD_OPCODE included. A tile is completed
when its tile-end beat has left the ISP port. LIVE_ERROR code 1 reports a line
of an odd number of words.

=====  ==============  ==========================================================================
Bit    Job flag        Set when
=====  ==============  ==========================================================================
0      aborted         an ABORT was taken before the job's end was requested, or the job passed
                       its deadline with AT_DEADLINE_ABORT 1 (rds_deep from release 3.2)
1      read error      a row of the job was read with an error (see Fabric read port)
2      missed          the job passed its deadline
=====  ==============  ==========================================================================

Flag bits 7 to 3 are 0. STATUS gives the flags and tile count of the running
job, or of the last job if the context is idle, and all zero if it has run no
job since reset.

====  ============  ====================================================
Code  Reason        Cause
====  ============  ====================================================
1     BAD_OPCODE    opcode 0 or 6 to 15
2     BAD_CONTEXT   context number of NUM_CONTEXTS or more
3     BAD_REGISTER  register number above 6
4     BUSY          WRITE or START from a START until that job's JOB_END is queued
5     IDLE          ABORT with no job running
6     FORMAT        FORMAT is 3
7     SIZE          width or height breaks its rule
8     ALIGN         RING_BASE, RING_SIZE, STRIDE or FRAME_ADDR not a multiple of 32
9     STRIDE        STRIDE is less than the line's bytes
10    RING          RING_SIZE is 0, FRAME_ADDR lies outside the ring, or the frame does not fit the ring (see Context registers)
====  ============  ====================================================

A job that passes its deadline, counted as in the Plan, section Deadlines,
gives one DEADLINE_MISS, before its JOB_END. cmd_irq is a flop set when a
JOB_END, REFUSED, DEADLINE_MISS or LIVE_ERROR response is queued and cleared by
IRQ_CLEAR. STATUS responses do not set it.

While the response queue is full, events wait in pending flags of their
source and are queued as room appears. Job ends, misses and command responses
are never lost. Each live stream counts up to 15 waiting LIVE_ERROR responses,
and a further live error of that stream is lost while 15 wait. This is a known
limit, reached only when the response stream is held back for many lines.

Fabric read port
================

Each tile row is read as one INCR burst, or two where the row crosses a 4 KB
boundary. The first of the two ends at the boundary, and the second starts
there, is the next AR transfer and takes the next ID. mem_araddr is the row's
first fetched byte rounded down to 32 bytes, and a row spans at most 9 beats.
Rows are issued in the scheduler's grant order.

IDs are used in turn, 0 to 15 and then 0 again, and the first burst after a
core reset takes ID 0. At most 16 bursts are outstanding, so an ID is used
again only after every beat of its earlier burst has arrived. rds_deep uses 32
IDs and keeps up to 32 bursts outstanding (see rds_deep). Bursts of different IDs may return in any order and with their
beats interleaved. Beats of one ID must arrive in order, as AXI requires.
mem_rready stays high, because room for every beat is reserved when its burst
is issued. A beat whose ID has no beat left to receive is dropped. An ID has
nothing to receive until its AR has transferred, so a beat taken on the edge of
that transfer, or while the AR waits inside the block or on mem_arready, is
dropped too. Any other breach of AXI by the fabric has an undefined outcome.

A nonzero mem_rresp on any beat, or a mem_rlast that does not fall on the
burst's last beat, marks the whole row as read with an error. Its data are
still sent as received (see Response stream).

ISP output
==========

The ISP port carries two kinds of packet, tile rows and live segments, and
switches between them only at packet boundaries. isp_tvalid may fall between
the beats of a packet.

=======  ===================================================
isp_tid  Source
=======  ===================================================
0 to 5   tile row of that context
8        live0 segment
9        live1 segment
=======  ===================================================

====  ===========================================  ==========================================
Bit   Tile rows                                    Live segments
====  ===========================================  ==========================================
0     line start, beat 0 of every row              line start, first beat of a line
1     line end, beat 16 of every row               line end, last beat of a line
2     tile start, beat 0 of row 0                  frame start, first beat of a frame's first line
3     tile end, beat 16 of row 71                  always 0
====  ===========================================  ==========================================

Tile rows
---------

A tile row is 17 beats with isp_tlast on beat 16. Row r (0 to 71) of the tile
at column x0 and row y0 of context c carries, in lane i of beat b, ::

    P(mx(x0 - 4 + 8b + i), my(y0 - 4 + r))

zero-extended to 16 bits. P(x, y) is the frame pixel at column x of frame row y.
mx(x) is -x for x < 0, 2(W - 1) - x for x > W - 1 and x otherwise, and my does
the same with H. So every lane holds a defined pixel, including the mirrored
halo. Tile columns and bands are placed as in the Plan, section Tiles and the
walker, and a job's tiles are sent band by band from the top and left to right
within a band. The rows of one context leave in order, and rows of different
contexts interleave row by row in grant order.

Pixel packing
-------------

Frame row y of a context lies in the line at ::

    A(y) = RING_BASE + ((FRAME_ADDR - RING_BASE + y x STRIDE) mod RING_SIZE)

and pixel x lies in that line as follows, bytes in little-endian order.

======  ===============================  ==================================
Format  Group                            Pixel x
======  ===============================  ==================================
RAW10   4 pixels in bytes 5g to 5g + 4   bits 10k + 9 to 10k of the 40-bit group, g = x div 4, k = x mod 4
RAW12   2 pixels in bytes 3g to 3g + 2   bits 12k + 11 to 12k of the 24-bit group, g = x div 2, k = x mod 2
RAW16   1 pixel in bytes 2x and 2x + 1   the 16-bit value
======  ===============================  ==================================

Live segments
-------------

A live line of 2m words w(0) to w(2m - 1) is sent as m beats. Beat k holds
w(2k) in bits 63:0 and w(2k + 1) in bits 127:64. The line is cut into segments
of 16 beats from its start, the last one shorter, and each segment is one
packet ending with isp_tlast. A line that ended after an odd number of words
has a zero word added as its last word.

Live inputs
===========

A live word carries four pixels, pixel 0 in bits 15:0. liveN_tlast marks the
last word of a line and liveN_tuser the first word of a frame. Line widths must
be a multiple of 8 pixels. A line of an odd number of words is padded with one
zero word and reported with LIVE_ERROR code 1 for that stream. For the pad,
liveN_tready is low at the second cam_clk edge after the one that takes the
line's last word, or at the third when it is low at the first for the pad of
the line before. liveN_tuser is read only on the first word of a line. After
power-up and after either reset, words are taken and discarded until one with
liveN_tuser high, which starts a line.

liveN_tready is low in reset, during the reset handshake, while a word is
padded, and while the buffer or the 8-entry line-mark queue is nearly full
(see the Plan, Live ingress). With the ISP port stalled, a stream takes at
least 256 words before liveN_tready stays low.

Test ports
==========

In functional mode scan_en and test_mode are 0. In shift mode both are 1 and
both clocks run at 10 ns. Chains 0 to 7 are on core_clk and 8 and 9 on cam_clk.
The chains invert, because the scan flop has only an inverted output.

Resets at the ports
===================

==================  =============================================================  ========================================================================================
Port group          In reset                                                       First transfer after release
==================  =============================================================  ========================================================================================
cmd, cmd_rsp        tready and tvalid low, cmd_rsp_tdata and cmd_rsp_tlast 0       cmd_tready rises on the third or fourth core_clk edge after core_rst_n rises
Fabric              mem_arvalid, mem_rready low                                    mem_rready rises with cmd_tready, no burst until a START
ISP                 isp_tvalid low, isp_tdata, isp_tid, isp_tuser and isp_tlast 0  next packet that the block has ready
liveN (cam reset)   liveN_tready low                                               after the handshake, within 16 cam_clk cycles once the core side has finished its packet
liveN (core reset)  liveN_tready low                                               after the handshake, within 16 cam_clk cycles of the later release
==================  =============================================================  ========================================================================================

A core reset ends every job without a response, returns every register to 0
and clears cmd_irq and the time count. While cmd_rsp_tvalid is low,
cmd_rsp_tlast is 0 and cmd_rsp_tdata is 0 or repeats a word offered since the
last core reset. A packet on the ISP port is cut, and the
ISP drops it too, since it shares core_rst_n as its ARESETn.

A cam reset alone leaves jobs, commands and tile rows untouched. A live packet
of which the output stage has taken a beat is completed with isp_tlast. A
segment committed but not yet begun, and data not yet committed, are discarded.
How many packets of that stream follow the reset's assertion is free, since the
core side sees the reset some cycles after it. The stream then sends nothing
until a frame start arrives after the handshake.

Contention and ordering
=======================

===================================================  ================================================================================
Case                                                 Outcome
===================================================  ================================================================================
Several contexts offer a row for the fetch slot      earliest deadline first, equal deadlines to the lower context number
Live segment and tile row at one packet boundary     live segment first, a segment counting once its first beat has reached
                                                     the output stage, which a stream's next segment does only after its
                                                     previous one has left, so one tile row may go between two segments of
                                                     a stream
Both live streams at one packet boundary             the stream not served last, live0 first after reset, a segment counting
                                                     as in the row above
Stitch buffer read and write in one cycle            write first, read one cycle later, no beat lost on the ISP port
Reorder or live buffer read and write of one word    does not occur, a word is read only after its write is seen
Reorder ring regions                                 reserved at issue, no AR without room, so R beats are always taken
Read beats of different IDs                          any order and interleaving, rows leave in issue order
Choice of ID                                         next in turn, never reused while outstanding
WRITE or START to a context with a job               REFUSED with BUSY, nothing changed
ABORT racing the end of a job                        as in Abort
STATUS to a busy context                             answered with state 1 or 2
START during a core reset                            not taken, cmd_tready is low
START during a cam reset alone                       taken and carried out as usual
Any command while a START waits for the ring checks  not taken until the START is answered, then carried out as usual
STATUS or START to another context meanwhile         as above, the START then waits for its own checks
WRITE to the context being checked                   taken after the answer, REFUSED with BUSY if the job started, else written
ABORT to the context being checked                   taken after the answer, aborts the job if it started, else REFUSED with IDLE
Core reset during the ring checks                    the START ends with no response, the checker is reset with the contexts
START in the first cycle after that reset            checked from the reset register values, as after any core reset
Two responses raised in one cycle                    order free for different sources
Responses of one context                             event order, DEADLINE_MISS before JOB_END
REFUSED and STATUS responses                         in command order
cmd_irq set and IRQ_CLEAR in one cycle               cmd_irq stays set
Read error in a job's last row                       included in its JOB_END flags
Deadline passed while aborting                       DEADLINE_MISS sent, missed flag in JOB_END, bit 32 either way
Deadline passed in an ABORT's cycle, bit 32 set      one abort, as for the ABORT alone, with DEADLINE_MISS and the missed flag
Deadline passed at a tile boundary, bit 32 set       no further row at all, JOB_END counts the tiles completed
Deadline passed in the job's last row, bit 32 set    tile completed as usual, JOB_END with the aborted and missed flags, all tiles
Deadline reached after the job's end is requested    not watched, no DEADLINE_MISS, flags unchanged, bit 32 either way
BUDGET 0 with bit 32 set                             no row issued, DEADLINE_MISS, then JOB_END with 0 tiles, aborted and missed
Core reset during a job with bit 32 set              the job ends with no response, BUDGET and its bit 32 return to 0
WRITE of BUDGET to a busy context                    REFUSED with BUSY, the running job keeps its bit 32
===================================================  ================================================================================

The rows that name bit 32 of BUDGET (AT_DEADLINE_ABORT) hold for rds_deep from
release 3.2. After a core reset the bit is 0, and a job started without a new
WRITE of BUDGET runs with the bit 0. A budget of 0 makes a job late from its
first cycle, as in release 3.1, so with the bit 1 the job is aborted before its
first row is issued.

rds_deep
========

rds_deep is the block for a 7500 part whose fabric returns a read up to 400 ns
after its AR transfer at the block's pins. It keeps up to 32 bursts
outstanding and reorders them in a ring of 256 beats, so it holds the tile rate
at fabric latencies where rds's ring of 128 beats limits the rate. It runs at
the 7500 grade only.

=========  ===  ===================  ===================
Port       Dir  rds                  rds_deep
=========  ===  ===================  ===================
core_clk   in   800 or 937.5 MHz     937.5 MHz
mem_arid   out  4 bits, IDs 0 to 15  5 bits, IDs 0 to 31
mem_rid    in   4 bits               5 bits
=========  ===  ===================  ===================

Every other port, command, register, response, packet, reset rule and
contention rule of this interface is rds's, except bit 32 of BUDGET from
release 3.2 (see Abort at the deadline below). For the same commands, fabric
data and live traffic, with bit 32 of every BUDGET written 0, the sequence of
ISP packets on each stream ID is the one that rds sends. rds_deep can only be
faster, and only where rds's rate is bound by its ring or its IDs. The
interleaving of stream IDs on the ISP port, the order of bursts between
contexts and the cycle of every transfer are therefore free within the rules
above, and a job that misses its deadline in rds can meet it in rds_deep.

Fabric read port
----------------

IDs are used in turn, 0 to 31 and then 0 again, from ID 0 after a core reset.
At most 32 bursts are outstanding, and an ID is used again only after every beat of its earlier burst
has arrived. Every beat of a burst has a place in the ring from the burst's
issue, so mem_rready stays high as in rds. Bursts, 4 KB splits, error marking
and dropped beats follow section Fabric read port. A core reset with 32 bursts
outstanding ends them as any core reset does (see Resets at the ports).

Reorder ring and cover
----------------------

The ring holds 256 beats of 256 bits in two banks of 128, and each burst takes
a region of consecutive slots modulo 256, which may cross from one bank to the
other (the Plan, section rds_deep). The ring is seen at the ports only in the
rate. The cover is the fabric latency at the block's pins up to which a RAW16
tile still arrives within 1,300 core_clk cycles with the ISP port free, at the
strides for which the tile rate is stated (the Plan, section 4 KB crossings).

=======================================================  ==========  ==========
Cover at 937.5 MHz                                       Cycles      ns
=======================================================  ==========  ==========
rds, measured by the fetch engine's unit test            235         251
rds_deep, specified minimum                              422         450
rds_deep, measured by the fetch engine's unit test       485         517
=======================================================  ==========  ==========

rds_deep sends a tile in at most 1,300 cycles with the ISP port free at 375
cycles (400 ns) of fabric latency.

Abort at the deadline
---------------------

Bit 32 of BUDGET, AT_DEADLINE_ABORT, is rds_deep's alone and exists from
release 3.2. Its effect is given in Context registers and Abort, and its
contention rows in Contention and ordering. rds, at the 6400 and the 7500
grade, ignores the bit like every bit above a register's width, so a job there
runs to its end after a miss. Releases 3.0 and 3.1 of rds_deep ignore it in
the same way.
