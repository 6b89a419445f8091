========
RDS plan
========

The raw reprocessing DMA scheduler (RDS) sits between the camera port of the
network on chip and the ISP input of the application processor. It refetches
raw frames from a ring buffer in DRAM for multi-frame HDR and denoise passes,
cuts them into tiles of 128 x 64 pixels with a 4-pixel halo, and interleaves
the tile rows with two live preview streams on the single ISP input. It is one
flat block, ``rds``, built on ASAP7 with the metal stack cut at M7. A
derivative with a deeper reorder ring, ``rds_deep``, is specified in section
rds_deep.

This plan is the specification of the block, with its floorplan and clocking.
The ports, registers and packet formats are defined in Interface, and the rules
for the system around the block in Integration.

Targets
=======

=============================  ================================================
Item                           Target
=============================  ================================================
core_clk                       800 MHz (6400 grade) and 937.5 MHz (7500 grade) at SS, 0.63 V, 100 C, hold also at FF
cam_clk                        533 MHz, asynchronous to core_clk
Scan shift                     100 MHz on both clocks, full scan
Clock uncertainty              3% of the period for setup, 8 ps for hold
Tile throughput                one 128 x 64 tile of one context in at most 1,300 core_clk cycles with the ISP port free
Live latency                   first beat of a pending live segment within 6 cycles of a tile row's last beat, uncontended
Size                           about 50,000 placed cells and ten SRAM macros
Outline                        rectangle 1.6 : 1, long edge north, 52% starting utilization; 2.0 keeps 1.1's slot
Threshold voltage              SLVT at most 32% of cells
Power grid                     at most 30% of M7 tracks, 20% of M6, 10% of M5
Static IR drop                 3% of the supply on each rail
=============================  ================================================

Units
=====

Every unit except the live write sides runs on core_clk. The parameter
``NUM_CONTEXTS`` (default 4, legal 3 to 6) sets the number of frame contexts.
The cell counts are from a stand-alone synthesis estimate of each unit at SS
(0.63 V, 100 C, 1,250 ps), before scan, clock tree and repair.

==================  ==============  ======  ==================================================================
Unit                Module          Cells   Function
==================  ==============  ======  ==================================================================
Command decoder     rds_cmd          2,100  parses command words, writes context registers, queues responses, drives cmd_irq
Frame context (xN)  rds_context      4,500  registers, tile walker, absolute deadline, job state and flags
Scheduler           rds_sched        1,100  time count, earliest-deadline grant of the fetch slot, one tile row a grant
Fetch engine        rds_fetch        8,500  AXI4 read bursts, 16 IDs, 128-beat reorder ring, release in issue order
Unpacker            rds_unpack       3,500  512-bit window, two-stage byte shifter, RAW10/12/16 to 8 pixels a beat
Stitcher            rds_stitch       3,300  overlap words, edge mirroring, 17-beat row framing
Live ingress (x2)   rds_live         2,000  cam_clk input and write side, line-mark queue, Gray pointers, reset handshake, segments
Output stage        rds_isp_out      3,100  packet select, ISP flags, output register enabled by isp_tready
Ring checker        rds_ring_check     900  division for the ring rules at START, shared by the contexts (release 1.1)
Wrappers                                    rds_reset_sync, rds_sync, rds_clock_gate, rds_regfile_128x64, rds_sram_256x128
==================  ==============  ======  ==================================================================

Synthesis of the whole block at SS gives the counts below, before scan, clock
tree, repair and hold buffers. They are lower than the sum of the units,
because synthesis merges and removes logic across unit boundaries.

================  ======  ======  ======  ======
NUM_CONTEXTS      3       4       5       6
================  ======  ======  ======  ======
Cells             34,916  40,172  44,321  49,482
================  ======  ======  ======  ======

Scan, the clock tree, repair and hold buffers are estimated to add about a
fifth, which puts four contexts near 48,000 placed cells and five near 53,000.
``NUM_CONTEXTS`` therefore stays at 4, the value nearest to 50,000 placed
cells, until the placed count is known. No logic is added or removed to reach
a size.

Data flow
=========

The command decoder writes context registers and starts jobs. Each running
context offers the next row of its current tile as a row descriptor. The
scheduler grants the fetch slot to the offering context with the earliest
deadline, one tile row a grant, so the order of tile rows on the ISP port is
fixed when each row is granted. The descriptor (context, byte address, byte
count, packing, column flags, row number, tile start and tile end) follows its
row through every later stage.

The fetch engine reads the row in one or two AXI bursts, which may return in
any order, and releases them to the unpacker in issue order. The unpacker and
stitcher turn the row into 17 beats of eight pixels, and the output stage sends
tile rows and live segments as ISP packets.

Tiles and the walker
====================

Geometry
--------

A tile covers 128 x 64 output pixels at (x0, y0) and is sent as 72 rows, frame
rows y0 - 4 to y0 + 67, each of 17 beats covering columns x0 - 4 to x0 + 131.
Columns start at x0 = 0, 128, 256 and so on while x0 + 128 does not pass the
width W. The last column starts at W - 128 and overlaps the one before unless W
is a multiple of 128. Bands follow the same rule with 64 and the height H. A
job walks band by band from the top, and within a band from left to right.
Tiles are numbered from 0 in that order.

Frame width must be a multiple of 8 pixels and at least 128, and height must
be even and at least 64. Even sizes put the last column and band on an even
start, and the mirroring below keeps the Bayer phase of every halo row and
column.

Edges
-----

Rows and columns outside the frame are mirrored about the edge pixel without
repeating it. Row -k is row k, and row H - 1 + k is row H - 1 - k. Columns
follow the same rule with W.

============================  ====================  ==========================================
Column                        Pixels fetched        Beats 0 and 16
============================  ====================  ==========================================
First, not last               x0 to x0 + 131        lanes 0 to 3 of beat 0 mirrored (pixels 4, 3, 2, 1)
Middle                        x0 + 4 to x0 + 131    beat 0 is the overlap word stored by the previous column
Last, not first               x0 - 4 to W - 1       lanes 4 to 7 of beat 16 mirrored (pixels W - 2 to W - 5)
First and last (W = 128)      0 to 127              both of the above
============================  ====================  ==========================================

Only the vertical halo is refetched. The horizontal halo of a middle column
comes from the overlap word, and the last column fetches its own left halo
because it may not start 128 pixels after the column before.

Ring
----

The ring holds whole lines, so a line never wraps. The walker keeps the current
frame row and its line address and steps by plus or minus STRIDE. A forward
step that reaches RING_BASE + RING_SIZE subtracts RING_SIZE, and a backward
step that goes below RING_BASE adds RING_SIZE. The mirrored top and bottom
halo rows need the backward step when frame row 0 sits in the last lines of the
ring or frame row H - 1 in its first lines.

The walker has no multiplier. The start address of a job (frame row 4, which
is row -4 mirrored) comes from four forward steps at the start of the job, and
the address of the next band's first row is captured while
the current band is walked. The walker may take several cycles for a row,
because one context needs a row at most every 17 cycles.

Ring rules at START
-------------------

The walker relies on the ring rules of Interface, Context registers. With S
for STRIDE, R for RING_SIZE, L for the line's bytes and H for the height, write
FRAME_ADDR - RING_BASE = qS + r with 0 <= r < S. START refuses with RING unless
FRAME_ADDR lies in the ring and

1. RING_BASE + R is at most 2^40,
2. R = nS for a whole number n,
3. n is at least H,
4. r + L is at most S.

The walker starts at offset qS + r from RING_BASE, and q < n because the offset
is below R. A forward step from offset kS + r wraps exactly when kS + r reaches
R - S, that is when k = n - 1 because r < S, and then lands on r. A backward
step wraps exactly when k = 0 and lands on (n - 1)S + r. So every line starts
at r plus a multiple of S, no later than R - S + r, and frame row y lies in line
(q + y) mod n. A row's bursts start at or after its line's start, which is a
multiple of 32, and end no later than the line's end rounded up to 32 bytes.
S - r is a multiple of 32 and at least L, so that end is at most
R - S + r + (S - r) = R. Every fabric read therefore lies in
[RING_BASE, RING_BASE + R), and rule 1 keeps all of it below 2^40, where a
40-bit address would wrap into low memory. Rule 3 gives every frame row a line
of its own. When R is not a multiple of S, each wrap moves the line start
within its line by R mod S, and after some wraps a line can end past the ring.

Release 1.0 checked only that RING_SIZE is nonzero and that FRAME_ADDR lies in
the ring. A frame at offset r behind a line header was read correctly whenever
the four rules held, and release 1.1 still accepts it.

Rule 1 needs no division. It is tested with the release 1.0 rules from the
41-bit ring end, in the context's S_CHECK_RULES state, and answers with 1.0's
timing. A START that passes every other rule enters S_CHECK_RING and requests
the ring checker, u_ring_check, which makes two restoring divisions in units of
32 bytes, one quotient bit a cycle: R/32 by S/32 (35 bits by 19), whose
remainder must be 0 and quotient at least H, and (FRAME_ADDR - RING_BASE)/32 by
S/32, whose remainder gives r. One subtractor makes both in turn. The context
then refuses with RING, or does what S_CHECK_RULES does for an accepted START
in release 1.0. Its answer comes 79 cycles later than one from S_CHECK_RULES,
and the command timing is given in Interface, Command stream.

Every context shares the one checker, because the command decoder holds one
START at a time and no other command reaches a context until that START is
answered. The checker registers the request in the cycle after it rises and
selects that context's registers with its own copy. The request is decoded from
the context's state, whose fan-out is already wide, and the copy for the frame
address and one for the ring base each drive a third of the selection. Each
step of the division compares in two halves with a carry select, the ring base
is taken off the frame address in three parts of at most 12 bits, one a cycle,
and the last step turns the remainder into STRIDE less r, so that no cycle
holds a carry chain longer than 12 bits after the selection. The checker copies
STRIDE and RING_SIZE into its own registers when it starts. Those context
registers launch the walker's longest paths, so the checker adds only a load on
them, and the layout buffers these taps so that the walker's paths keep their
slack. A core reset clears the checker together with the contexts, so a check
that it cuts leaves no state behind.

The arrangement follows a trial synthesis of the checker alone. One subtractor
used in turn took 816 cells, 84 of them flops. Two subtractors working side by
side, answering in 37 cycles, took 978 cells with 136 flops, and one checker in
each context added 2,000 to 2,500 cells to the block. A START comes once a job,
so the 36 cycles saved do not pay for 52 more flops in an ECO. The registered
selection and the short carry chains came from the ECO's first layouts, where
the selection and the 35-bit offset subtraction missed setup at SS by up to
425 ps before repair. They add 14 flops and 5 cycles.

Byte positions
--------------

Pixel x (a multiple of 4) starts at byte 5x/4 of its line in RAW10, 3x/2 in
RAW12 and 2x in RAW16. The row descriptor carries the byte address of the first
fetched pixel and the fetched byte count. The packing within a line is given
in Interface, Pixel packing.

Fetch engine
============

A row is read as one INCR burst of 32-byte beats, split in two only where it
crosses a 4 KB boundary. The two bursts of a split row are consecutive AR
transfers with consecutive IDs and adjacent ring regions, and since 4 KB is a
multiple of the beat the split adds no beat. A row spans at most 9 beats
(RAW16 rows of 264 bytes that start up to 24 bytes into a beat), so a burst
never exceeds 16 beats.

IDs are handed out in turn with no free list, because bursts are released in
issue order. At most 16 bursts are outstanding and at most 16 rows are held
between issue and the unpacker. The descriptor input takes one row every 2
cycles.

The sizes are parameters of the fetch engine, ``IDS``, ``ROWS`` and ``SLOTS``,
which rds sets to 16, 16 and 128 through ``FETCH_IDS``, ``FETCH_ROWS`` and
``FETCH_SLOTS``. rds_deep sets 32, 32 and 256 (see rds_deep).

The reorder ring holds 128 beats of 256 bits in u_fetch.u_reorder[0:3], macro
k holding bits 64k + 63 to 64k of every beat. Regions are allocated
contiguously, modulo 128, by burst length when the burst is issued, and no
burst is issued without room, so mem_rready never falls outside reset. A beat
is registered at the pins and written the next cycle at its region base plus
its index in the burst.

The oldest burst is released once all its beats are written. Its done flag is
a register set by the last write, and release must use that registered flag
rather than the write stage's own, or a slot is read before its write lands.
The first read of a released burst therefore comes no earlier than two clock
edges after its last write. Released beats are read in ring order through the
registered macro output into a three-entry skid ahead of the unpacker. A read
is issued only while the skid count plus the reads in flight is below 3, so
back-pressure from the unpacker never loses a beat. Ring space is returned when
a beat's read is issued.

A beat with a nonzero mem_rresp, or a mem_rlast that disagrees with the burst
length, marks its burst. When the row's last burst is released the context is
told once and sets its sticky read-error flag. The pixels are sent unchanged so
the tile stays complete, and the error is reported in the JOB_END flags. A beat
for an ID with no beat left to receive is dropped. A flag for each ID, set on
the edge after its AR transfers and cleared when the ID is allocated, gates the
ID table's write. A core reset clears the control state, the remaining-beat
counts and the done flags, and the fabric is reset with the block, so no beat
of an old burst arrives afterwards.

Unpacker and stitcher
=====================

The unpacker keeps a 512-bit window of two ring beats and shifts it in two
stages to produce beats of eight 16-bit pixels on the output grid x0 - 4 + 8k.
In the first column the first fetched pixel goes to lane 4 of beat 0. A middle
column gives beats 1 to 16, and the other columns give 17 beats. Pixels are
zero-extended to 16 bits.

The stitcher builds each row as 17 beats. Beat 0 of a middle column is read
from the overlap buffer at address (context mod 3) x 72 + row, in
u_stitch.u_buffer[0] for contexts 0 to 2 and u_buffer[1] for contexts 3 to 5.
Beat 16 of every column but the last is written back at the same address. The
buffers are single-port, so a read and a write wanted in the same cycle are
resolved with the write first and the read one cycle later. Reads are made
ahead of need so that this costs no output beat.

The stitcher and unpacker together may lose at most one cycle a row on the ISP
port with one context running and isp_tready high.

Live ingress
============

Each live input (u_live0, u_live1) registers its 64-bit words on cam_clk and
writes them alternately into u_buffer[0] (even words) and u_buffer[1] (odd
words) at address word index / 2 modulo 128, which gives 256 words or 1,024
pixels of buffer.

Line ends and frame starts travel in a flop queue of 8 line marks beside the
macro pair. An entry holds a frame-start bit, a line-end bit and a 7-bit beat
index. A line end is entered with its last word. A frame start gets an entry of
its own with the line's first word, because the first segment of a long line
leaves before the line's end is written, and the two entries are merged when
the first word is also the last. The queue is written on cam_clk and read on
core_clk under its own synchronized Gray write pointer.

Live lines must be a multiple of 8 pixels, an even number of words. A line that
ends after an odd number of words is padded with one zero word (liveN_tready is
low for that cycle) and reported with a LIVE_ERROR response. After power-up and
after either reset, words are discarded until one arrives with the frame-start
flag, which becomes word 0 of a line with frame start.

liveN_tready is the registered ready ANDed with the synchronized cam reset,
one gate after the flop. The gate drops liveN_tready with the reset itself, so
no word is taken on the edge at which the cam side enters reset. The registered
ready falls when 251 words or 5 line marks are in use, because room is judged
before each write and up to 5 more words can still land (the word being
written, the input register, the next word and two pad words). With the output
stalled the macros hold at most 253 words, which is the 1,024 pixels of slack
less 3 words. The read pipeline and the output stage hold further beats of the
committed segment, so a stalled stream still takes more than 256 words before
liveN_tready stays low (264 in the live run).

The core side reads under the synchronized beat pointer. A stream is pending
when it holds a full segment of 16 beats (32 words) or a line end. A segment is
16 beats or the rest of the line, whichever is shorter, so a line is sent as
16, 16, and so on, then the rest. A pending segment is committed and its beats
pass through the macro output, a data register and a head register, which
keeps the first beat ready for the output stage.

Output stage and scheduling
===========================

The output stage holds a two-entry FIFO for each source (tile rows, live0,
live1) and the output register. The register loads when the selected FIFO has a
beat and the register is empty or isp_tready is high, and that load pops the
FIFO in the same cycle. isp_tready reaches only these enables and the FIFO read
pointers, all placed in the east strip beside the ISP pins.

The source is chosen at each packet boundary, in the cycle in which a beat with
tlast is loaded, or at once when the stage is idle, so there is no idle cycle
between packets. A live FIFO holding a committed segment goes first. When both
live FIFOs hold one, the stream not served last goes, and live0 goes first
after reset. Otherwise the next tile row goes. Live streams are never held back
for tile rows, so tile throughput is stated with the ISP port free of live
traffic.

The scheduler grants the fetch slot among contexts that offer a row
descriptor. The earliest deadline wins and ties go to the lower context number.
The deadline order is kept as a registered matrix of pairwise comparisons, so
the select is the second stage of a two-stage tournament. The matrix is one
cycle stale after a job is loaded, which is harmless because a context offers
no row until several cycles after its start. Grants go into a two-entry queue
toward the fetch engine, which has room only while it holds fewer than two
rows, so the fetch engine's ready has no path to the contexts. A context
withdraws an offered row without a grant only when an abort finds it at a tile
boundary.

Deadlines
=========

A 40-bit time count of core_clk cycles runs freely from 0 at core reset. At
START a context loads its absolute deadline, the time count plus its 32-bit
BUDGET, modulo 2^40. Deadline a is earlier than b when a - b, as a 40-bit two's
complement number, is negative.

This order holds while every pair of deadlines differs by less than 2^39
cycles. A new deadline is at most 2^32 - 1 cycles ahead of the time count, so
the order holds while no job is overdue by more than 2^39 - 2^32 cycles
(545,460,846,592 cycles, about 682 s at 800 MHz and 582 s at 937.5 MHz). The
order changes only when a job is loaded. The matrix is formed over two cycles at
the full 40 bits: the top bits' difference and the compares of four 10-bit parts
below them are registered, and the next cycle joins them into the sign. A
context offers its first row at least four cycles after its deadline is written,
so no grant rests on an order that a load has changed.

A running job, including one being aborted, misses its deadline in the first
cycle in which the time count minus the deadline is positive as a 40-bit signed
number. Since the count steps by one each cycle and the deadline is loaded at
the job's start, that is the cycle after the count equals the deadline, and the
RTL registers that equality (set at once for a budget of 0). The check runs from the job's start until its end is requested, and a
miss found in that last cycle still counts. The miss is reported once per job
as DEADLINE_MISS, always ahead of the job's JOB_END, and again as a flag in
JOB_END.

Error handling
==============

No error stops the block. A refused command changes nothing. A read error or a
live line of an odd word count is reported while the data are still sent, the
tile complete and the line padded with a zero word. Live words before a frame
start are dropped without a report. The responses, the refusal codes and their
order, and the one case in which an event can be lost are given in Interface,
Commands and Response stream.

Memories
========

======================================================  ==================  ==============  ==============================  ================================================
Instances                                               Macro               Size (um)       Clocks                          Use
======================================================  ==================  ==============  ==============================  ================================================
u_fetch.u_reorder[0:3]                                  fakeregfile_128x64  8.36 x 33.6     core_clk on both ports          reorder ring, 128 beats of 256 bits
u_live0.u_buffer[0:1], u_live1.u_buffer[0:1]            fakeregfile_128x64  8.36 x 33.6     write cam_clk, read core_clk    live FIFO, 1,024 pixels an input
u_stitch.u_buffer[0:1]                                  fakeram_256x128     16.72 x 84.0    core_clk                        overlap words, 72 a context
======================================================  ==================  ==============  ==============================  ================================================

Each macro stands behind a wrapper (rds_regfile_128x64, rds_sram_256x128)
with the instance ``u_macro`` inside. The kit's views are typical only and
carry no GDS, so figures that rest on them are estimates and the DRC and LVS
decks see black boxes. The behavioural models are the project's own, because
the kit's register-file model has other ports and its RAM model ORs writes.

Clocks and crossings
====================

core_clk (1.250 ns) drives everything except the live input registers, write
pointers, line-mark queue writes and the macros' write ports, which run on
cam_clk (1.876 ns). The clocks are asynchronous. In shift mode both run at
10 ns.

Every crossing goes through rds_sync, a two-flop synchronizer. The crossings
are the live FIFOs' 8-bit Gray beat pointers and 4-bit Gray line-mark pointers
in both directions, the reset handshake flags and the live-error toggle. Each
is bounded by a maximum delay that ignores clock latency, 1,066.6 ps (the 7500
grade's period) in both grades, and its hold check is removed. The line-mark
entries are read only under the synchronized pointer, so they are stable when
read.

Resets
======

Each reset is asserted asynchronously and released by rds_reset_sync after two
edges of its own clock. The core synchronizer takes core_rst_n. The cam
synchronizer takes cam_rst_n AND core_rst_n, so a core reset also resets the
live write sides. All other flops, including every scan flop, use a
synchronous reset from these outputs, because no ASAP7 scan flop has an
asynchronous one. The live write sides' pointers and live-error toggle are the
exception, and clear from cam_up (see Live FIFO handshake). Clock-gate enables include the reset so that gated registers
see their reset. Both clocks must run during any reset.

No port accepts a transfer while the logic behind it is in reset. cmd_tready,
mem_rready and liveN_tready are low, and isp_tvalid, mem_arvalid and
cmd_rsp_tvalid are low.

A reset alone
-------------

=====================================  ==============================================  ==============================================
Part                                   core_rst_n alone                                cam_rst_n alone
=====================================  ==============================================  ==============================================
Contexts, scheduler, fetch, stitch     reset, every job ends without a response        unaffected, jobs run on
Command and response streams           reset together with their peers                 unaffected
Fabric read port                       reset with the fabric, outstanding bursts gone  unaffected
ISP port                               reset with the ISP, a packet in flight is cut   unaffected
Live write sides                       reset through the cam synchronizer              reset
Live read sides                        forced to CLEARED                               finish a packet already begun, then CLEARED
Live inputs after release              liveN_tready low until the handshake ends,      as for the core reset
                                       then words discarded until a frame start
=====================================  ==============================================  ==============================================

Live FIFO handshake
-------------------

Each live FIFO is reset from both domains through a handshake of two level
flags, cam_up from the cam side and core_clr from the core side, each through
rds_sync.

========================  ==============================================================================
State                     Behaviour
========================  ==============================================================================
cam IDLE                  after a cam reset, cam_up and liveN_tready low, waits for core_clr
cam RUN                   entered once core_clr is seen, cam_up high, words accepted
core RUN                  core_clr low, reads under the synchronized write pointer
core DRAIN                entered when cam_up is seen low with a packet open, finishes that packet, reads nothing else
core CLEARED              forced by a core reset or entered from DRAIN, core_clr high, waits for cam_up
========================  ==============================================================================

A packet is open once the output stage has taken at least one of its beats.
DRAIN finishes only that packet, and a segment committed but not yet handed
over is dropped. With no packet open the core side goes straight from RUN to
CLEARED. Each flag is held until the other side's answer is seen, so the
handshake need not fit inside the reset, and liveN_tready stays low until it
ends. Neither side reads the other's synchronized pointer outside RUN.

A pointer that changes many bits at once would be sampled as a mix of old and
new values, and the flag that tells the other side to stop reading may arrive a
cycle late. The cam side's write pointers, their Gray copies and the
live-error toggle, which the core side reads, therefore clear on the cam_clk
edge after cam_up falls, never on the cam reset itself. The cam reset
synchronizer asserts its output asynchronously and each register may take it
on a different edge, but every change that a cam reset makes to these values
leaves the cam side one cam_clk cycle (1.876 ns) after cam_up falls.

The core side's views of the line-mark pointer and of the live-error toggle lag
its view of cam_up by two core_clk cycles, and its view of the beat pointer by
four, so a line mark is never seen after its words. The pointers are read only
while cam_up is seen high. A change of the live-error toggle is taken only in
RUN, which the core side leaves one core_clk cycle after it sees cam_up low. So
the core side acts on no change that a cam reset makes, as long as the change
reaches its synchronizer no earlier than the fall of cam_up reaches its own.
Every crossing path is bounded by 1,066.6 ps, so this holds with at least
0.809 ns to spare (1.876 - 1.0666 ns) for the toggle and with one core_clk
cycle more for the pointers, and a reset never produces a LIVE_ERROR.

The core side raises core_clr at least 4 core_clk cycles after it has cleared
its read pointers, so the cam side sees the cleared pointers before it starts.

Minimum lengths
---------------

======================================================================  ===================  ===========
Need                                                                    core_rst_n           cam_rst_n
======================================================================  ===================  ===========
Core logic (a missed first edge, synchronous reset, clock-gate latch)   3 core_clk
cam_up low seen by the core side (up to 3.1 ns)                         about 1 cam_clk
A core_clr left high by the last handshake, up to 8.1 ns to fall                             3 cam_clk
Specified minimum                                                       16 core_clk and      8 cam_clk
                                                                        8 cam_clk (20 ns)    (15 ns)
======================================================================  ===================  ===========

The cam side drops cam_up at its first cam_clk edge, and cam_up low then
reaches the core side's input within 3.1 ns of the assertion. The core
synchronizer holds the core in reset for two core_clk edges after release, so
about one cam_clk cycle of core reset is enough for the core never to see a
stale cam_up. A cam reset must last until a core_clr left high by the previous
handshake has fallen, or the cam side would see it after release and enter RUN
without a handshake. The specified minimums leave at least five cycles of
margin on each clock. A peer that shares a reset as its ARESETn may need a
longer one, and the longer need governs (see Integration, Resets).

After release cmd_tready and mem_rready rise on the third or fourth core_clk
edge after core_rst_n rises, depending on where the release falls against the
clock. liveN_tready rises within 16 cam_clk cycles after the later of the two
resets ends, once the core side has finished any packet it was sending. In
simulation it rose 12.6 ns after a cam reset and 16.5 ns after a core reset or
both.

Test and clock gating
=====================

Every flop except the four in the two reset synchronizers is a scan flop
(SDFHx1, which has only a QN output, so chains invert). Chains 0 to 7 are on
core_clk and chains 8 and 9 on cam_clk, balanced within each domain, stitched
by placement, and none ends on the first stage of a synchronizer. In test_mode
the reset synchronizers are bypassed so that scan controls both resets, and
scan_en enables every clock gate.

Clock gates (the kit's ICG behind rds_clock_gate, taken to ICGx2 by the
layout) drive every macro clock pin, each
enabled by that port's own access (write_go and read_go for the reorder macros,
buffer_write and read_issue for the live macros, buffer_enable for the stitch
macros). Register groups of at least 16 flops that hold their value in many
cycles are gated too: every queue, table and skid entry on its own write, the
context's job, walker and control registers, the fetch engine's return,
descriptor and burst registers, the unpacker's window and stages, the
stitcher's overlap, request and output registers, the live input, line-mark
and read data registers and the command decoder's word and decoded fields. No
gate enable depends on isp_tready, and isp_tdata stays on the free clock.

A gate is exact when its enable is the load condition of every register behind
it, with ``!rst_n`` added where the registers have a synchronous reset. Since
release 3.1 a register under an exact gate takes its next value on every edge
of its gated clock and keeps no hold multiplexer, while a register under a
wider enable keeps its load condition. Both are safe in every mode, because
every gated flop is a scan flop: with scan_en at 0 an exact gate opens only
when its registers load, and in shift each flop takes its scan input whatever
its data input. A gate held open by scan_en therefore changes nothing in shift
and capture, but in the functional mode it would overwrite an exact group.
The exact groups are the command word and response queue, the context's job
sums, the fetch engine's descriptor, burst, AR and row-table entries, return
register and skid entries, the unpacker's shift and pixel stages, the
stitcher's queue entries, overlap word and output beat, the live input
register and the output queue entries. The command decoder, the context's
control, job and walker registers, the fetch engine's AR output register and
ID entries, the unpacker's window, the live line marks and read data, and the
stitcher's request data keep their multiplexers. rds uses the fetch engine's
exact entry enables as rds_deep does.

Area
====

Release 2.1's synthesized cells fill 54.2% of the 21,970 um2 core of 1.1's
slot at the start, and the slot's outline, pins and macro places are fixed.
Release 3.1 removes the hold multiplexers under exact gates, which is the
largest item of area that does no work (each maps to an AO22-class cell or
merges into the data path's logic). Areas are the LEF outlines of the
synthesized cells, as the floorplan check counts them, per unit and per cell
class from the area report (``make area-report``). Cells that reach more than
one unit count as shared.

=================  =======  =======  ============  ============
Unit (um2)         rds 2.1  rds 3.1  rds_deep 3.0  rds_deep 3.1
=================  =======  =======  ============  ============
Fetch engine       1,155.4  943.5    1,746.5       1,438.5
Contexts (4)       2,701.3  2,643.8  2,690.5       2,620.8
Unpacker           552.6    537.2    552.1         535.4
Stitcher           515.1    420.5    512.1         420.6
Output stage       504.2    415.4    503.2         407.3
Command decoder    429.3    345.8    430.3         345.1
Live ingress (2)   613.8    602.6    618.2         598.6
Scheduler          181.5    180.6    182.4         182.3
Ring checker       132.1    131.8    129.9         130.0
Other and shared   61.7     47.7     59.7          58.1
Total              6,847.1  6,269.0  7,424.9       6,736.7
=================  =======  =======  ============  ============

=================================  =======  =======  ============  ============
Cell class (um2)                   rds 2.1  rds 3.1  rds_deep 3.0  rds_deep 3.1
=================================  =======  =======  ============  ============
Flops                              3,166.0  3,166.0  3,403.9       3,403.9
Clock gates                        27.0     27.0     37.5          37.5
AO and OA complex gates            2,439.8  1,886.5  2,672.2       2,053.6
Simple gates                       437.7    518.3    495.7         557.3
Inverters and buffers              468.2    365.4    514.6         384.8
Adders (FA, HA, MAJ, XOR)          308.2    305.7    300.7         299.4
=================================  =======  =======  ============  ============

The budget for rds is 53.0% of the slot's core, 11,644 um2, which leaves
6,588 um2 for the standard cells beside the ten macros' 5,056 um2, at least
259 um2 less than 2.1. Removing the multiplexers under every exact gate and
taking rds_deep's exact entry enables in the fetch engine recovers 578 um2 at
rds and 688 um2 at rds_deep, so rds starts at 51.5% with 319 um2 in hand, and
no further synthesis recovery is needed. Of the 9,612 gated flops of rds,
5,068 lost their multiplexer (4,330 under exact gates and 738 in groups that
mix both kinds), and 4,516 keep it. The synchronous reset term stays, so the
simple gates grow where an AND takes the reset in front of the flop. rds_deep
at 3.1 would start at 49.7% in 3.0's core, below 52 +/- 2%, so its outline is
derived again at 52% (section rds_deep, Outline).


Floorplan
=========

Outline
-------

========================================================  ================
Item                                                      Area (um2)
========================================================  ================
Standard cells, about 48,000 placed at four contexts      about 7,000
Register files, 8 x 8.36 x 33.6 um                        2,247
RAMs, 2 x 16.72 x 84.0 um                                 2,809
Total                                                     12,056
Core at 52% utilization                                   23,185
========================================================  ================

A 1.6 : 1 rectangle of that area is 192.6 x 120.4 um, so the core is planned at
192 x 120 um (52.3%), rounded to the row and site grid by the floorplan script.
The outline was fixed at 1.0's RTL freeze from the synthesized area, 191.592 x
121.50 um. Release 2.0 keeps that slot in the parent's floorplan: the outline,
every pin and the macro places and orientations come from flow/slot.txt, which
scripts/slot_table.py generated from 1.1's final layout, and check-slot holds
the placed and final layouts to it. The 2.0 netlist starts at 53.5%.

Regions
-------

==========================  ==================================================================
Region                      Contents
==========================  ==================================================================
North edge, west half       mem_ar* pins and the AR output registers
North edge, east half       mem_r* pins with the read-data input registers below them
North-east                  reorder macros as a 2 x 2 block of two facing pairs
East                        unpacker, stitcher, the two stitch RAMs facing each other across the merge logic
East strip                  output stage along the ISP pins
Centre and south            contexts, scheduler, fetch control, command decoder near the cmd pins, scan ports
West                        live macros as two facing pairs stacked near the live pins, cam_clk logic and line-mark queues in their channels
==========================  ==================================================================

The macro pins are all on M4 along one long edge. Only orientations R0 and MY
keep them usable, and neither four register files (150 um) nor two RAMs
(176 um) fit upright in a 120 um core, so the macros stand in facing pairs (MY
and R0) with a pin channel between them. A channel holds the registers at the
macro pins and about five hold buffers per input, because the macros need
about 50 ps of hold at every corner.

=====================  ==========  ============  =====================  =================
Pair                   Channel     Channel area  Cells in the channel   Pair width
=====================  ==========  ============  =====================  =================
Register-file pair     10 um       336 um2       130 to 190 um2         26.7 um (+2 um halo each side)
RAM pair               8 um        672 um2       about 200 um2          41.4 um (+2 um halo each side)
=====================  ==========  ============  =====================  =================

Across the 192 um width the west column takes about 31 um, the reorder block
31 um, the RAM pair 45 um and the east strip about 10 um, leaving about 75 um
in the centre. The reorder block is 75 um high and the RAM pair 88 um with
halos. Macros keep a 2 um halo, and rows beside them keep taps within 30 um.
The floorplan script finds macros and pins by query and derives every place
from the outline.

Pins
----

======  ======  ============================================================
Edge    Pins    Groups
======  ======  ============================================================
North   324     mem_ar* (59), mem_r* (265)
South   159     cmd_* (67), cmd_rsp_* (67), cmd_irq, scan ports (22), core_clk, core_rst_n
West    138     live0_* (68), live1_* (68), cam_clk, cam_rst_n
East    139     isp_*
======  ======  ============================================================

core_clk enters at the middle of the south edge and cam_clk on the west edge
among the live pins.

Power grid
==========

The grid uses M1 and M2 followpins, vertical straps on M5 and M7, horizontal
straps on M6, and a ring of M6 and M7 in the core margin. The reorder macros
have M5 straps at half the core pitch. The supply enters at
M7 feed points on a 30 um pitch for each rail, at y = 15.75, 45.75, 75.75 and
105.75 um, 24 a rail. VDD and VSS straps on M7 alternate every 3 um, so each
rail has a strap every 6 um, and every fifth strap of a rail stands on a column
of its feed points. The VDD columns start 7.5 um inside the west core edge and
the VSS columns lie 15 um east of them. The M6 and M7 straps end on the ring,
so the rows above the last feed row and below the first are also fed from the
sides. Macros join the grid through M4 to M5, the RAMs with a strap of each
rail every 4.32 um and the register files of the reorder ring every 2.16 um.

A strap blocks every track whose minimum-width wire would break spacing to it,
which is its width plus one spacing and half a wire on each side. Strap widths
are taken from the kit's width table for each layer.

=====  ==========  ========  ==============  ===================  =====  ========  =====
Layer  Direction   Width     Tracks a strap  Pitch of one rail    Share  Measured  Cap
=====  ==========  ========  ==============  ===================  =====  ========  =====
M5     vertical    0.120 um  4               4.32 um (90 tracks)  8.9%   9.7%      10%
M6     horizontal  0.416 um  8               5.40 um (84 tracks)  19.0%  18.8%     20%
M7     vertical    0.544 um  10              6.00 um (94 tracks)  21.3%  20.2%     30%
=====  ==========  ========  ==============  ===================  =====  ========  =====

The measured share comes from the project's own script on the routed layout
of run 10. The planned M5 share leaves out the denser straps over the reorder
macros, which add 0.9 point. M5 and M6 are close to their caps, and M7 keeps
about 80% of its tracks for signals.

Static IR drop is judged at the typical corner (0.70 V), where 3% is 21 mV per
rail. The workload draws about 69 mW, of which the ten macros take 55 mW (their
Liberty power plus 1.5 mW a register file and 3 mW a RAM). The current is
therefore concentrated under the macros, most of all in the reorder block in
the north-east, and the worst drop lies there. The macros have a typical view
only, so the drop is an estimate.

The first grid had 0.288 um M6 straps, a 5.4 um M5 pitch, one M7 strap of each
rail every 30 um and no ring. Its drop was found layer by layer by setting the
resistance of one layer at a time to zero: M6 held about 2.1 points of the
drop, M7 1.4, M5 1.0, the via stacks from M2 to M5 0.5 and the followpins 0.4.
The grid above widens M6 to the next width in the table, adds M7 straps
between the feed columns, narrows the M5 pitch and adds the ring.

The worst node of both rails then lay at the reorder macros' own supply
terminals, which had two M5 straps a rail. With M5 there at half the pitch
the worst VDD node moved to the north end of the reorder channel, which holds
two core strap pairs, and the worst VSS node stayed at reorder macro 0.

=====  ===========  ===================  ======================
Rail   First grid   Uniform M5 (run 06)  Reorder M5 (run 10)
=====  ===========  ===================  ======================
VDD    3.77%        2.70%                2.46%
VSS    3.87%        2.71%                2.47%
=====  ===========  ===================  ======================

The block's 3% is counted from its own feed points. The parent's drop to those
points adds to it and is budgeted at the parent level.

Power
=====

Power is judged at TT on the bench's workload run, as sign-off computes it: the
kit's Liberty power on the simulated activity, with the extracted parasitics,
plus 1.5 mW for each register file and 3 mW for each RAM. The kit's macro
views charge 1.345 pJ on every edge of every clock pin whatever the enables do,
which is 2.52 mW a core_clk pin and 1.43 mW a cam_clk pin at 937.5 MHz. A
compiled memory that gates its own clock would not draw most of that, so every
power and drop figure is given with the macros' clock-pin share beside it and
is an estimate.

Release 2.0 takes 69.2 mW at 800 MHz and 76.7 mW at 937.5 MHz. The 7500 part
takes the 6400 part's place in the subsystem's budget, so release 2.1 holds the
7500 grade to 2.0's 6400 figures, and holds the 6400 grade's own figures where
they were.

=====================================================  ==============  ==============
Target at TT on the workload                           6400 grade      7500 grade
=====================================================  ==============  ==============
Power (sign-off's power_mw), whole run, mW             at most 69.2    at most 69.2
Standard-cell power (less the macros'), whole run, mW  at most 13.9    at most 13.9
Static drop, each rail, whole run                      at most 2.563%  at most 2.6%
Static drop, each rail, tile window                    at most 2.646%  at most 2.6%
Static drop, each rail, contexts window                at most 2.532%  at most 2.6%
=====================================================  ==============  ==============

The sign-off configurations carry these as goals. The two windows are parts of
the workload run, fixed in ns because its cycles are the same in every release:
the tile window runs from the first ISP beat of the single-context job to the
last beat of its eighth tile (527 to 12,789 ns at 800 MHz, 456 to 10,913 ns at
937.5 MHz), and the contexts window from the first ISP beat of the all-context
phase to its last (12,859 to 40,666 ns and 10,981 to 34,733 ns). The busiest of
them, not the whole run, sets the drop that a parent adds to its own, since
the run's idle stretches lower the average once the macros are gated.

Release 2.0's power split into groups (run 17) put the macros' clock pins at
41.1 of 76.7 mW at 937.5 MHz, the ungated registers' clock pins at 6.7 mW and
the clock tree at 4.0 mW. Release 2.1 therefore gates the clocks where they do
no work.

- Macro clocks. Each macro clock pin has a gate of its own, enabled by that
  pin's access: write_go and read_go for the reorder ring, buffer_write (which
  includes the zero pad of an odd-word line) and read_issue for the live
  macros, and buffer_enable for the stitch RAMs. A macro acts only under its
  enables, so a stopped clock changes nothing at its ports. Events around the
  access are not enough: a read gate on release_go opens where no read happens
  and loses the reads of a row, a write gate on mem_rvalid loses a burst's last
  beat, which write_go takes a cycle later, and a write gate on word_kept
  misses the zero pad.
- Register groups. Every queue, table and skid entry loads on its own gate,
  enabled by its write, and the wide groups that hold their value in most
  cycles load on gates of their own (see Test and clock gating). A gated group
  keeps its load condition, so a gate that scan_en holds open changes nothing.
  Gates that also clear a group at reset include the reset in their enable.
- isp_tready reaches no gate enable. Its only same-cycle loads stay the output
  register enables and the scheduler's pop, and isp_tdata stays on the free
  clock.
- The tree. Each macro gate is placed beside its macro's clock pin and sized
  up to ICGx2 so that a buffer below it drives the pin within the 60 ps clock
  slew at SS, and the tree builder balances it against the registers. Every
  gate is the root of its branch, so the buffers below it stop with it, and
  leaves take up to 40 registers within 45 um. The flow's clock report gives
  each branch's insertion and skew against the ungated registers.
- Sizing. After routing, cells whose paths keep more than 70 ps of setup at SS
  move to a slower threshold or a smaller size. Release 2.0 signed off at
  +81.6 ps at 937.5 MHz, and a loss of more than 20 ps against it needs its
  cause in the run record.

The drop's worst place in 2.0 lay at reorder macro 0, where the ring's clock
pins draw in every cycle. With its pins gated the ring draws only on its writes
and reads, about 0.53 of each a cycle while a single context tiles.

Timing budget
=============

Stage budget
------------

===========================================================  ==========
Item                                                         ps
===========================================================  ==========
core_clk period                                              1,250
Setup uncertainty (3%)                                       -37.5
Derate, 5% early and late on cells and nets                  about -60
Clock to Q, setup and scan mux                               about -130
Clock skew                                                   -30
Logic and wire in one stage                                  about 1,000
===========================================================  ==========

Clock trees bound skew to 30 ps, with each macro's clock pin below its own
gate and balanced against the registers, and clock wires on M5 and M6 at
double spacing. Logic flops and clock
buffers are LVT, other logic LVT or RVT, and SLVT is used only where slack
needs it, within 32% of cells.

Port delays
-----------

Port delays are derived in the constraints from the percentages of the
period, never rounded. One SDC set serves both grades: the functional SDC reads
the core period from the configuration's mode variable CORE_PERIOD_PS (1,250 ps
for rds, 1,066.6 ps for rds-7500), and the flow closes the layout at 1,066.6 ps.
The table gives the 6400 grade's delays. The 7500 grade's are 426.6 ps for the
command streams, 533.3 ps in and 480.0 ps out on the fabric, and 693.3 ps on the
ISP port, and the live inputs keep theirs. Outputs come from registers, and data and valid inputs
are registered next to their pins. Drivers are BUFx2_ASAP7_75t_R. Loads are
10 fF on the ISP outputs, which cross the subsystem to the ISP line memories,
and 5 fF elsewhere.

================================  ==========  ==========  ==========  ===========  ==========
Group                             Clock       Input       Delay (ps)  Output       Delay (ps)
================================  ==========  ==========  ==========  ===========  ==========
Command, response, cmd_irq        core_clk    40%         500.0       40%          500.0
Fabric read                       core_clk    50%         625.0       45%          562.5
Live inputs                       cam_clk     45%         844.2       40%          750.4
ISP output                        core_clk    65%         812.5       65%          812.5
Scan (shift mode)                 10 ns       40%         4,000       40%          4,000
================================  ==========  ==========  ==========  ===========  ==========

isp_tready
----------

isp_tready must reach every output register enable and the packet pop in the
same cycle. Its inside budget is:

===========================================================  ==========
Item                                                         ps
===========================================================  ==========
core_clk period                                              1,250
Input delay (65%)                                            -812.5
Setup uncertainty (3%)                                       -37.5
Skew of port registers from the mean clock arrival           -30
Setup of the enabled flop                                    -20
Derate on the data path and the capture clock                -20
Input buffer, wire, fanout tree and enable logic             330
===========================================================  ==========

This is met by keeping the output register, the three FIFO read pointers and
the source select in the east strip, so that about 150 loads sit within a few
micrometres of the pin.

The 7500 grade
--------------

At 937.5 MHz the period is 1,066.6 ps and the setup uncertainty 32.0 ps, which
leaves about 820 ps for logic and wire in one stage and about 270 ps for
isp_tready inside the block. Release 1.1's layout timed at that period misses by
116.8 ps at 409 endpoints, all in the walker's job sums and line step and in the
deadline compare, load and miss check. Release 2.0 forms the job's sums
(line bytes, ring end, the forward and backward limits and wraps) in registers
from the job registers, which hold still while the context is idle and the ring
check runs, so they are ready before the set-up reads them. A backward step adds
the complements of the stride and the forward wrap, so one adder and one compare
serve both directions. The step direction and the column flags are registered a
row or a column ahead. The sums are parallel-prefix adders, and synthesis maps
the design for speed. The deadline compare takes two cycles at full width (see
Deadlines). isp_tready keeps its loads in the output stage and the scheduler's
pop.

Long paths
----------

The 256-bit read data are registered at the pins and written into the ring
the next cycle. Macro read data (about 240 ps from the clock, derated) are
registered next to the macro, and the unpacker shifts in two stages. The
walker uses only adders and compares, and the deadline compare among six
contexts is split into the registered pairwise matrix and the select.

Timing exceptions
-----------------

Each mode has eight exceptions, all in its own SDC. Every delay limit is the
crossing bound, 1,066.6 ps in both grades, since one layout serves both and the
7500 grade allows no longer set_max_delay. Release 1.x used one core period
(1,250 ps). The endpoints are those that the sign-off command counts for each
exception, and ``make exception-report`` lists them from the sign-off
database.

=================================================  =========  ================================================================
Functional mode                                    Endpoints  Reason
=================================================  =========  ================================================================
set_max_delay from scan_in[9:0]                    10         scan ports carry test data only in shift mode
set_max_delay to scan_out[9:0]                     10         as above
set_max_delay from core_rst_n, cam_rst_n           6          asserted asynchronously, released through rds_reset_sync
set_false_path -hold from core_rst_n, cam_rst_n    6          the release is synchronized in each domain
set_max_delay from cam_clk to core_clk             46         rds_sync first stages and the line-mark head registers
set_max_delay from core_clk to cam_clk             28         rds_sync first stages and the cam reset synchronizer
set_false_path -hold cam_clk to core_clk           46         asynchronous clocks
set_false_path -hold core_clk to cam_clk           28         asynchronous clocks
=================================================  =========  ================================================================

=================================================  =========  ================================================================
Shift mode                                         Endpoints  Reason
=================================================  =========  ================================================================
set_max_delay from the functional inputs           736        no test data and no port budget in shift mode
set_max_delay to the functional outputs            262        as above
set_max_delay from core_rst_n, cam_rst_n           8,592      in test mode the resets reach every flop past the synchronizers
set_false_path -hold from core_rst_n, cam_rst_n    8,592      the tester holds the resets still during shift
set_max_delay from cam_clk to core_clk             46         as in functional mode
set_max_delay from core_clk to cam_clk             26         as in functional mode, without the cam reset synchronizer
set_false_path -hold cam_clk to core_clk           46         the tester runs the clocks apart
set_false_path -hold core_clk to cam_clk           26         as above
=================================================  =========  ================================================================

The sign-off command counts 18,506 endpoints under an exception over both
modes, most of them the shift-mode resets. In functional mode no path
between two registers of one clock falls under an exception: the report
finds 21,151 such setup and hold ends within core_clk and 833 within cam_clk,
each with its own slack and none a path-delay end. A copy of the functional
SDC with one false path between two core_clk registers is refused.

No limit is looser than its reason needs. The crossings need the data of a
line mark to settle before its synchronized pointer is seen, at least two
core cycles later, and they are held to one. The reset bound in shift mode
sets that mode's worst setup path (222 ps of slack at SS in run 10), although
the reason would allow the 10 ns shift period. The crossing exceptions name the clocks rather than the
ends. They cover exactly the rds_sync first stages and the head registers
today. A new crossing would also have to pass the sign-off crossing check,
which needs every clock-domain crossing in the netlist to have a listed
scheme and that scheme's structure, so the exceptions are kept in that form.

Throughput
==========

Tile rate
---------

A tile leaves as 72 rows of 17 beats, 1,224 beats at one a cycle, so 76 idle
cycles a tile are allowed in steady state. The unpacker and stitcher lose at
most one cycle a row, 72 a tile, which meets the 1,300-cycle target. The bench
figure ``tile_cycles`` is the largest interval between the first beats of
consecutive tiles of one context after its first tile, with one context running
and isp_tready always high.

Fabric latency
--------------

A row fetches at most 9 beats (a RAW16 middle row starts 8 bytes into a beat),
53% of the fabric port at 17 output cycles a row. The 128-beat ring holds 14
such rows. With one burst a row the 16 IDs never bind. Bursts of at most 8
beats would split every RAW16 row, so that 16 IDs held only 8 rows and covered
136 cycles.

A tile of RAW16 rows needs 648 beats in 1,300 cycles, 0.499 beats a cycle, so
the ring must turn round within 128 / 0.499 = 257 cycles. A turn is the
fabric's latency plus the block's own request and return path, which the fetch
engine's unit test (``make check-fetch-rate``) measures at about 22 cycles, so
the ring covers about 235 cycles of fabric latency at the tile rate. The fabric's
latency is fixed in ns, so the cover depends on the grade.

=====  =========  ==========================  ===================================
Grade  core_clk   Cover                       Workload latencies (125 to 225 ns)
=====  =========  ==========================  ===================================
6400   800 MHz    235 cycles, about 294 ns    100 to 180 cycles
7500   937.5 MHz  235 cycles, about 251 ns    117 to 211 cycles
=====  =========  ==========================  ===================================

The unit test runs the fetch engine alone at 937.5 MHz with the fabric's
latency fixed in cycles and measures the fetch rate and the time of the 648
beats of a tile:

========  =======  ==============  ==============
Latency   in ns    Beats a cycle   Tile (cycles)
========  =======  ==============  ==============
117       124.8    0.915           708
211       225.1    0.550           1,178
223       237.9    0.523           1,238
258       275.2    0.459           1,413
========  =======  ==============  ==============

275 ns, the highest latency that the 6400 grade covers with margin (220
cycles), is 258 cycles at 937.5 MHz and lies outside the 7500 grade's cover,
where a RAW16 tile takes about 1,413 cycles. A deeper reorder ring would be a
derivative with other memories (see rds_deep). The workload runs of the bench
hold the latency in cycles (100 to 180, and 220 in latency220), so they carry the tile
target in cycles at both periods. The bench measured ``tile_cycles`` 1,225 in
the workload run and 1,249 in latency220.

4 KB crossings
--------------

A row that crosses 4 KB takes two bursts. When STRIDE is an odd multiple of
256 bytes and RING_SIZE a multiple of 4 KB, consecutive lines take all 16
offsets of 256 bytes within 4 KB, and a column's span in a line is at most 264
bytes, so at most one frame row in 16 of a column crosses. The 14 rows in
flight then need at most 16 bursts, with one split row from each of two
neighbouring columns. In a top or bottom band a mirrored halo repeats frame
rows, and for a short stretch 17 bursts can be wanted. One burst then waits for
an ID, which leaves 13 rows (221 cycles) of cover, enough for the workload's
latencies of up to 180 cycles.

Other strides are fetched correctly, but the target is not guaranteed. For
example a RAW16 frame 4,096 pixels wide with a stride of 8,192 bytes and a
column at x0 = 1,920 splits every row. The tile takes 144 bursts, the IDs hold
only 8 rows, and at 180 cycles of latency the tile takes about 1,620 cycles.

Stitch buffers
--------------

Each context keeps 72 overlap words, so a RAM holds 216 of its 256 words with
six contexts. A middle-column row makes one read and one write, 2 accesses in
17 cycles of the single port.

Live slack
----------

With the ISP port stalled a live FIFO's macros hold at most 253 words (see
Live ingress). At the full camera rate of one word every cam_clk cycle, a
stream collects a full segment (32 words), then waits up to 39 core_clk cycles
behind a tile row, the other stream's segment and the 6-cycle start (about 26
words). About 6 more words arrive while the beat pointer crosses and is
delayed, 64 words in all. The remaining 189 words absorb about 350 ns of ISP
stall at that rate.

A live segment starts on the ISP port within 6 cycles of a tile row's last
beat when uncontended, because the select is made in the cycle in which the
row's tlast beat is loaded and the segment's first beat waits in the head
register. The bench figure ``live_latency_cycles`` counts the cycles from the
tlast pop of a tile row to the first beat of a pending live segment, and the
workload run measured 1.

Verification
============

A reference model (a SystemVerilog package) computes the expected packets,
responses and memory traffic from this plan and Interface. The self-checking
testbench is written from these documents, not from the RTL. It checks each
ISP stream ID in order, checks the interleaving of IDs against the scheduling
rules separately, and asserts that a beat is popped exactly when isp_tvalid and
isp_tready are both high. Its memory model gives each burst a stated latency,
reorders and interleaves across IDs, and can return an error response.

=============  ==========================================================================================
Run            Checks
=============  ==========================================================================================
workload       RAW16 tiles at 100 to 180 cycles of latency, then every context and both live streams with isp_tready high 70% of cycles, prints ``tile_cycles`` and ``live_latency_cycles``
latency220     the same at a fixed 220 cycles, tile_cycles at most 1,300
packing        RAW10, RAW12 and RAW16 byte positions and packing
frame1080      1,920 x 1,080 frames in each packing, overlapping last column and band
ring           frames starting in each of the ring's last five lines and ending in its first five, a 4 KB crossing column at 1,300 cycles
deadline       two overdue contexts, a long budget while another is overdue, one miss per job
live           short lines, odd-word lines, frame starts, both streams with tile rows
commands       every command and refusal, read errors, abort mid-tile, STATUS, cmd_irq
reset_core     core reset alone mid-segment and mid tile row with bursts outstanding, at its minimum length, access after release
reset_cam      cam reset alone, the same
reset_both     both resets together from a random start
=============  ==========================================================================================

Two unit tests stand beside the bench for cases that its fabric and camera
models cannot make.

=============================  =====================================================================================
Check                          What it shows
=============================  =====================================================================================
``make check-fetch-stray``     the fetch engine alone at rds's and rds_deep's sizes drops beats for IDs whose AR has
                               not transferred (between two ARs, while an AR waits on mem_arready, on the AR's own
                               edge, and at random with extra beats after a burst's last), every row exact
``make check-live-reset``      the live FIFO alone through a cam reset with one reset register an edge early or late,
                               at 25 core clock phases 50 ps apart in both grades, gives no LIVE_ERROR, loses and adds
                               no beat, and takes the next frame
=============================  =====================================================================================

Each has a fault case that takes the mend out of a copy of the unit and must
fail.

Protocol models
---------------

The fetch engine's AXI read ordering and its reorder ring were model-checked in
Murphi before its RTL was written. ``make model`` runs both models with rumur,
outside CI, and fails on an error or on a run longer than five minutes.

==============  ==============  ===================================================  =========  =====
Model           Level           Size                                                 States     Time
==============  ==============  ===================================================  =========  =====
fetch_messages  messages        3 IDs, 5 ring slots, bursts of 1 to 3 beats          2,961,150  46 s
fetch_ring      cycle by cycle  3 IDs, 4 ring slots, bursts of 1 or 2, 3-entry skid  1,142,606  41 s
==============  ==============  ===================================================  =========  =====

The message model takes AR issue, each R beat, release and each ring read as
one step. It checks ownership (no region overlaps a slot in use, no beat is
written outside its burst's region or into a released slot, no ID is reused
while busy), data and order (every beat read is the expected beat of the
oldest burst, never a stale one), the row's read-error flag, unexpected beats
and a wrong rlast, and that every state can drain, so no deadlock is reachable.
The ring model steps once a clock edge through the pin register, write stage,
done flags, release, read issue, registered macro output and skid, and checks
ownership, data and the skid's capacity. In both, a core reset may happen once
with bursts outstanding, and it makes every data table undefined, so a read of
stale data is an error. Neither model finds an error on the design as built.
The ring model also passed at 5 slots (4.78 million states, 209 s) but is kept
at 4 to stay well under five minutes.

The models leave out the 4 KB address arithmetic (a row is one or two adjacent
bursts), the AR queue and mem_arready, and the descriptor and row tables. Read
errors and split rows are in the message model only. The ring model lets the
fabric see an AR one cycle after allocation, earlier than the RTL does, so ring
reuse is checked with less slack than the RTL has.

Two rules of the fetch engine were forced by counterexamples that the models
found on wrong variants of it, and each is exercised by bench runs.

=====================================================  ===================================  ====================
Rule                                                   Counterexample without it            Bench runs
=====================================================  ===================================  ====================
Read issue counts the read in flight against the skid  skid overflow, a beat lost           workload, latency220
Release uses the registered done flag                  a slot read before its write lands   workload, latency220
=====================================================  ===================================  ====================

The workload run back-pressures the ring through the ISP port, and in
latency220 the read side waits on each oldest burst and reads it at the first
chance. reset_core resets the core with bursts outstanding, as the models do.

rds_deep
========

rds_deep is the block for a 7500 part whose fabric's loaded read latency at the
block's pins reaches 400 ns. rds's ring of 128 beats covers about 235 cycles of
fabric latency at the tile rate, 251 ns at 937.5 MHz, and at 275 ns a RAW16
tile already takes about 1,413 cycles (see Fabric latency). rds_deep doubles
the ring to 256 beats in eight register files and keeps 32 bursts outstanding.
It is a level of its own beside rds, signed off at 937.5 MHz in its own
outline, with spare cells for fixes in metal alone. rds and its releases are
unchanged, and 2.1 stays the release for the present fabric.

The top module ``rds_deep`` has rds's ports except for 5-bit burst IDs, and
holds one instance of rds, ``u_core``, with ``FETCH_IDS`` 32, ``FETCH_ROWS``
32, ``FETCH_SLOTS`` 256 and exact enables on the fetch engine's entry gates.
Every unit below it keeps rds's instance name behind the prefix ``u_core.``.
What Interface states holds for rds_deep, except for what its section rds_deep
lists.

=================  =====================================  =================================================
Item               rds (2.1)                              rds_deep (3.0)
=================  =====================================  =================================================
core_clk           800 and 937.5 MHz                      937.5 MHz only
Burst IDs          16, mem_arid[3:0], mem_rid[3:0]        32, mem_arid[4:0], mem_rid[4:0], used in turn
Row table          16 rows                                32 rows
Reorder ring       128 beats, u_fetch.u_reorder[0:3]      256 beats in two banks, u_fetch.u_reorder[0:7]
Macros             10 (8 register files, 2 RAMs)          14 (12 register files, 2 RAMs)
Outline            191.592 x 121.50 um, 1.1's slot        its own, 1.6 : 1 at 52% start utilization
Pins               1.1's slot                             rds's groups, sides and order on the new outline
Spare cells        none                                   about 35 groups, about 1% of the cell area
Sign-off           rds, rds-7500                          rds-deep
=================  =====================================  =================================================

The limits of rds-deep are rds's at 937.5 MHz (clocks, modes, corners,
uncertainty, port budgets as shares of the period, IR drop, the M7 top layer
and the macro powers) without rds's die goal, which belongs to rds's slot
(Design review, DR-D4). rds_deep's die goal joins its configuration at its RTL
freeze.

Targets
-------

===========================================================  ==============================  ==============================================================
Figure                                                       Target                          Measured by
===========================================================  ==============================  ==============================================================
Tile at 375 cycles (400 ns) of latency, ISP port free        at most 1,300 cycles            bench, ``FIGURE tile_cycles_400ns``, goal in the limits
Tile and live latency on the workload                        at most 1,300 and 6 cycles      bench, ``FIGURE tile_cycles`` and ``live_latency_cycles``,
                                                                                             goals in the limits
Fabric latency cover at 937.5 MHz                            at least 422 cycles (450 ns)    the fetch engine's unit test
Power at TT, whole workload run (power_mw)                   at most 41.8 mW                 goal in the configuration
Standard-cell power, whole run (power_mw less the macros')   at most 8.6 mW                  goal in the configuration
Static drop, each rail, whole run and busiest window         at most 2.6%                    window configurations with goals, as for rds
Setup at SS, TT and FF in both modes, hold at SS, TT, FF     SIGNOFF PASS                    sign-off
Start utilization                                            52 +/- 2%                       floorplan check
Aspect                                                       1.6 : 1, long edge north        floorplan check
SLVT                                                         at most 32% of cells            SLVT share check
Grid                                                         at most 10, 20 and 30% of the   grid share check
                                                             M5, M6 and M7 tracks
===========================================================  ==============================  ==============================================================

Power and drop figures are estimates and carry the macros' clock-pin share, as
in 2.1.

Ring and IDs
------------

A RAW16 middle row is one burst of at most 9 beats, and the tile rate takes
about 0.505 beats a cycle. Covering a fabric latency of L cycles therefore
needs about 0.505 L beats of ring and 0.505 L / 9 bursts in flight. At 375
cycles (400 ns) that is about 190 beats and 21 bursts, beyond rds's 128 beats
and 16 IDs. rds_deep has 256 slots and 32 IDs, and a row table of 32, since
every row holds at least one burst. 32 bursts of 9 beats could fill 288 beats,
so the ring binds first. As in section Fabric latency, the 648 beats of a RAW16
tile in 1,300 cycles let the ring turn round in 256 x 1,300 / 648 = 514 cycles.
Less the block's own request and return path of about 22 cycles, the ring
covers about 490 cycles of fabric latency, 520 ns. The specified minimum of 422
cycles (450 ns) keeps 50 ns above the fabric's 400 ns, and leaves room for a
return path that is longer than rds's (see Timing of the new paths).

The ring holds 28 RAW16 rows of 9 beats. At the strides of section 4 KB
crossings at most one row in 16 of a column crosses 4 KB, so 28 consecutive
rows of one context, across two neighbouring tiles, need at most 31 bursts, or
32 where a mirrored halo row repeats a crossing row. Only where both tiles
repeat a crossing row, at the end of one and at the start of the next (frames
of 64 or 66 rows, whose tiles have mirrored rows at both ends), can 33 bursts
be wanted. One burst then waits for an ID for a short stretch, which leaves 27
rows, about 460 cycles, of cover.

Fetch engine
------------

``IDS``, ``ROWS`` and ``SLOTS`` set every width in the fetch engine. IDs take
$clog2(IDS) bits and slots $clog2(SLOTS) bits, and ring_free, read_ptr and
release_end are one bit wider. Regions are allocated contiguously modulo 256,
as rds's are modulo 128, so a region may cross from slot 127 to 128 and from
255 to 0. Ring space is returned beat by beat when a read is issued, as in rds.

==========================  ====  ===========  ====================================
Instances                   Bank  Slots        Bits
==========================  ====  ===========  ====================================
u_fetch.u_reorder[0:3]      0     0 to 127     u_reorder[k] holds 64k + 63 to 64k
u_fetch.u_reorder[4:7]      1     128 to 255   u_reorder[4 + k] holds 64k + 63 to 64k
==========================  ====  ===========  ====================================

A slot s lies in row s mod 128 of bank s / 128. The bank of every write is bit
7 of that beat's own write slot, and the bank of every read is bit 7 of its
read slot, never bit 7 of the region's base (Design review, DR-D1). With the
region's bank, a 9-beat burst allocated at slot 124 would write its beats 5 to
9 into bank 0 rows 0 to 4, over slots that may still wait to be read, and slots
128 to 132 would be read stale. Regions that never cross a bank would instead
skip up to 8 slots a lap, and at rds's parameters they would move 2.1's
allocation.

Each macro clock pin keeps a gate of its own, enabled by that pin's own access
including the bank. The write pins of bank b open on write_go with bit 7 of the
write slot equal to b, and the read pins on read_go with bit 7 of the read slot
equal to b. Each beat is written into the four macros of one bank and each
release reads the four of one bank, so the macros' clock-pin energy a beat
stays as in 2.1. The read data of the two banks meet in a 2 : 1 select steered
by the registered bank bit of the read, and the selected word is registered
next to the macros, ahead of the skid, as in rds.

The return path is rds's. An R beat is registered at the north pins and written
the next cycle at the next slot of its ID, which a 32-way select of the ID
table by the registered mem_rid gives. 2.1's ID, row-table and AR entry gates
open on register terms wider than their load conditions, because the exact
enables arrived late at 16 entries. At 32 entries those terms cost twice as
much clock power, so rds_deep uses the exact enables (the load condition
itself) where their timing allows. A parameter of the fetch engine selects
them, and rds keeps 2.1's gates. The register gates and their hold multiplexers
otherwise stay as in 2.1. Removing the multiplexers would change rds's netlist
and would make the gate proofs fail on a correct design (Design review, DR-D2).

At rds's parameters (16, 16 and 128) the ring is one bank and the logic and
instance names are 2.1's, so rds's synthesized netlist stays that of release
2.1.

Timing of the new paths
-----------------------

At 937.5 MHz a stage has about 820 ps for logic and wire (see The 7500 grade).
The new paths are timed at the first synthesis. A long one is pipelined or
pre-decoded in the RTL, never eased by a constraint.

================================  =======================================================  =================================================
Path                              Logic                                                    Where it is long
================================  =======================================================  =================================================
ID lookup of the registered beat  decode of the 5-bit ID, 32-way select of the slot and    the most likely new long path. The ID is then
                                  remaining count, write_go, the macro write address and   pre-decoded, or the write takes a stage of its
                                  the write gates' enables                                 own
Bank read select                  macro clock to output (about 240 ps derated), the        the bank bit drives 256 multiplexers, so it is
                                  wire between the bank rows, 2 : 1 select, register       buffered or registered in copies beside the pairs
Bank gate enables                 write_go or read_go and bit 7 of the slot, to the        a late enable is moved earlier. ICGx1 setup at SS
                                  gate's enable beside the macro                           is 57 to 155 ps
Ring counts                       ring_free, alloc_slot, read_ptr and release_end, one     short, as in rds
                                  bit wider
Exact entry enables               alloc or write_go decoded for 32 ID, row and AR entries  used only where the first synthesis shows slack
================================  =======================================================  =================================================

A stage added on the write side adds a cycle to the ring's turn and takes a
cycle of cover, and release still uses the registered done flag. The ring model
then steps through that stage too. The 16 gates of the reorder macros' clock
pins are balanced against the registers by the clock tree builder, and each
macro pin meets the 60 ps clock slew, as in rds.

Outline
-------

The outline is a 1.6 : 1 rectangle with its long edge north, sized for 52%
start utilization from rds_deep's own synthesized cells, its spare cells and
its 14 macros, with rds's core margins and row and site grid. It is fixed as
numbers from the first synthesis, so that it does not move with each netlist.
The plan's estimate, from 2.1's synthesized cells (about 6,850 um2) and the
larger fetch tables, is a die near 207 x 130 um, about 27,000 um2. rds's die
goal of 23,300 um2 would give about 59% start utilization (Design review,
DR-D4).

Release 3.1 removes the hold multiplexers (section Area), which takes 688 um2
off rds_deep's cells and would leave it at 49.7% in 3.0's core. Its outline is
therefore derived again at 52% from 3.1's first synthesis, with the same
aspect, margins, grid and floorplan script. The floorplan, the pins, the power
grid's feed points and the spare-cell grid all follow from the outline, and the
pin and macro table is generated again from the first placed layout.

===============================================  ====================  ====================
First synthesis of rds_deep                      3.0                   3.1
===============================================  ====================  ====================
Commit                                           542e2c5 (run 21)      37be20c (run 26)
Standard-cell area                               7,336.7 um2           6,736.7 um2
Spare cells, about 1% of the cell area           73.4 um2              67.4 um2
Register files, 12 x 8.36 x 33.6 um              3,371 um2             3,371 um2
RAMs, 2 x 16.72 x 84.0 um                        2,809 um2             2,809 um2
Macro area                                       6,180 um2             6,180 um2
Core at 52% (W x H)                              204.498 x 127.710 um  199.854 x 125.010 um
Die (W x H)                                      208.602 x 132.030 um  203.958 x 129.330 um
===============================================  ====================  ====================

Regions
-------

==========================  ==================================================================
Region                      Contents
==========================  ==================================================================
North edge, west half       mem_ar* pins and the AR output registers
North edge, east half       mem_r* pins with the read-data input registers below them
North-centre                reorder block under the mem_r* pins, two rows of two facing pairs
East                        unpacker, stitcher, the two stitch RAMs facing each other across the merge logic
East strip                  output stage along the ISP pins
Centre and south            contexts, scheduler, fetch control, command decoder near the cmd pins, scan ports
West                        live macros as two facing pairs stacked near the live pins, cam_clk logic and line-mark queues
Whole core                  spare-cell groups, denser in the centre
==========================  ==================================================================

The reorder block holds bank 0 in its north row and bank 1 in its south row, or
one bank in each pair column if the return path's wires say so at the first
placement. Each pair faces across a 10 um pin channel as in rds, so the block
is about 62 um wide and 75 um high with halos, twice rds's 31 um width. Macros
take R0 and MY only. The floorplan script finds macros and pins by query and
derives every place from the outline. rds's slot file is not used, and
rds_deep's own pin and macro table is generated from its first placed layout
and checked on the final one.

======  ======  ============================================================
Edge    Pins    Groups
======  ======  ============================================================
North   326     mem_ar* (60), mem_r* (266)
South   159     cmd_* (67), cmd_rsp_* (67), cmd_irq, scan ports (22), core_clk, core_rst_n
West    138     live0_* (68), live1_* (68), cam_clk, cam_rst_n
East    139     isp_*
======  ======  ============================================================

The pins keep rds's groups, edges, order and layers. Their positions follow the
new outline.

Power grid
----------

The grid follows rds's rules, derived from the new outline: M7 feed points on a
30 um pitch for each rail, the same strap widths, and M5, M6 and M7 within 10,
20 and 30% of their tracks. The M5 share is the one at risk. In rds the
half-pitch straps over four reorder macros add 0.8 to 0.9 point to the planned
8.9%, and 9.7% was measured. Over eight reorder macros in a core about 16%
larger they add 1.4 to 1.6 points, about 10.3 to 10.5% in all, which is over
the cap. The grid share check therefore runs on rds_deep's first grid. If M5 is
over 10%, the pitch of the straps over the reorder macros is widened first,
from half the core pitch, because each bank takes about half of the ring's
accesses and draws less than an rds reorder macro, and the drop of the busiest
window is checked again against 2.6%.

Power
-----

=================================================  ===========  ============  =============
Term at TT on the workload, 937.5 MHz (mW)         rds, 2.1     Added         rds_deep
=================================================  ===========  ============  =============
Macros, fixed (1.5 a register file, 3 a RAM)       18.0         6.0           24.0
Macros, the kit's views                            8.6          about 0.6     about 9.2
Standard cells                                     8.2          at most 0.4   at most 8.6
Total (sign-off's power_mw)                        34.8         at most 7.0   at most 41.8
=================================================  ===========  ============  =============

The four added register files bring 6.0 mW of fixed power. Their view power
does not double the ring's, because every beat still clocks four macros for its
write and four for its read. The standard cells may grow by 0.4 mW for the
larger ID, row and AR tables, paid for in part by the exact entry enables. The
static drop is held to 2.6% on each rail over the whole run and over the
workload's busiest window, as in 2.1, and its worst place is expected under the
reorder block. Every figure is an estimate with the macros' clock-pin share
beside it.

Spare cells
-----------

Groups of spare cells take about 1% of the standard-cell area, on a grid of
about 30 um over the core, denser in the control-heavy centre and kept off the
macros and their halos. A group has a few NAND2, NOR2, INV, BUF, AO22, OAI21
and XOR2 cells with their inputs tied through tie cells and their outputs open,
and two scan flops (SDFHx1) with D tied. In release 3.1 the spare stage places
44 groups, 487 cells in all with the clock gate, on 68.0 um2 (1.01% of the
synthesized cells), and 89 spare flops with the gate's enable flop (3.0: 48
groups, 531 cells, 97 flops).

The spare flops are clocked by core_clk through one spare clock gate whose test
enable is scan_en, so they clock only in shift. Its functional enable comes
from a scan flop with its data input tied high, whose inverted output is low
from the first clock edge on. An enable tied low by a tie cell would be taken
by the sign-off timer as a gate shut in both modes, which leaves the spare flops
unclocked in shift too. The spare flops are stitched into chains 0 to 6 like
every other core_clk flop (chain 7's band of the die holds no group), so scan
stays full and no flop is unclocked (Design review, DR-D3). A
later fix can take a spare flop out of its chain. Spare cells are kept from
optimization, placed and fixed before the logic, counted in the start
utilization, and listed with their places in a spare-cell map among the
hand-off views. The spare logic cells and tie cells carry a do-not-touch
attribute. The spare flops carry none, because the clock tree builder refuses
such a flop on its branch, and the map of the final layout shows that each of
them is still in place.

Verification
------------

rds_deep's bench is a bench top of its own in new files, written from this plan
and Interface, since the locked bench drives 4-bit IDs and holds 16 bursts
outstanding. Its design file lists at most twelve runs, which take under 40 s
together in the compiled simulator (rds's locked bench takes 46 s).

=============================================  ===================================================================
Bench coverage                                 Checks
=============================================  ===================================================================
rds's checks                                   every check of rds's bench and of its checked bench top, on rds_deep
IDs                                            32 bursts outstanding, IDs issued 0 to 31 and reused in turn
Banks                                          bursts in both banks and across slots 127/128 and 255/0, the ring
                                               wrapping several times, data checked end to end
4 KB splits                                    split rows with 32 IDs outstanding
Core reset                                     a reset with 32 bursts outstanding, then an exact first job
Errors                                         nonzero mem_rresp and a wrong mem_rlast, flagged in JOB_END
Workload                                       rds's workload, prints ``tile_cycles`` and ``live_latency_cycles``, and
                                               gives the activity for power
Latency 375                                    375 cycles of fabric latency with the ISP port free, prints
                                               ``tile_cycles_400ns``
=============================================  ===================================================================

================================  ===============================================================  ====================================
Check                             What it shows                                                    Fault case
================================  ===============================================================  ====================================
``make test-deep``                the bench's runs on rds_deep                                     ``check-deep-bench-fault``
``make check-fetch-rate-deep``    the fetch engine alone at 117, 211, 258 and 375 cycles and at    ``check-fetch-rate-deep-fault``
                                  its measured cover, the cover in cycles and ns
``make model-deep``               ordering and ring rules, at the new sizes or at a scaled size    ``model-deep-fault``
                                  with one ID to 8 slots, banks taken from each beat's own slot,
                                  regions across the bank boundary and the ring end
``make check-equiv-2.1``          the fetch engine and rds at rds's parameters equal at their      ``check-equiv-2.1-fault``
                                  ports to 2.1's (a29ce28), cycle for cycle with the macro models
``make check-formal``             2.1's gate proofs on rds and on rds_deep's fetch engine          the wrong enables of 2.1 and the
                                                                                                   bank gate on the region's bank
================================  ===============================================================  ====================================

The fault cases of the bench, the unit test and the model take each beat's bank
from its region, and each must fail. rds at head keeps every check of 2.1, and
its locked bench and model pass at both grades. rds's synthesized netlist is
compared with 2.1's, and a difference is explained in the run record. Mutants
(default draw and seed 3) and coverage of rds_deep are judged at the release's
terms, the design file's bench alone, on the first passing RTL and at the
freeze. A survivor gets a better test, and one that only a release-time bench
could catch is listed with its reason. On the layout, rds_deep has rds's own
checks: the floorplan check, its pin and macro table check, scan shift through
every chain with the spare flops, the four-state reset check, GDS layers with
the M8 fault case, grid and SLVT shares, the spare-cell map and the power
breakdown.

================  ==============  ===================================================  =========  =========
Model             Level           Size                                                 States     Time
================  ==============  ===================================================  =========  =========
fetch_deep_ring   cycle by cycle  2 IDs, 16 slots in two banks, bursts of 1 to 3       2,708,224  144 s
================  ==============  ===================================================  =========  =========

Abort at the deadline
=====================

rds_deep lets its host drop a job once it is late. Earliest deadline grant has
one weakness under overload. A job that has passed its deadline still holds
the earliest deadline of all, so the scheduler grants it every row that it
offers until it ends, and a job of another context that would have met its own
deadline misses it as well. Bit 32 of BUDGET (AT_DEADLINE_ABORT) lets the host
choose to stop a late pass instead. A job whose bit is 1 is aborted in the
cycle in which it misses, exactly as an ABORT taken in that cycle would abort
it, so it ends with the tile that it is in and its JOB_END carries the aborted
and missed flags. With the bit 0 the job runs as in release 3.1. The rules at
the ports are given in Interface, sections Context registers, Abort,
Contention and ordering and rds_deep. rds ignores the bit at both grades.

Overload case
-------------

One context alone fills the ISP port at the tile rate, so the case can be
worked in tiles of T = 1,225 cycles. Context 0 starts a 1024 x 512 RAW16 job
(8 x 8 = 64 tiles) with a budget of 9,800 cycles (8 T). About one tile later
context 1 starts a 512 x 512 RAW16 job (4 x 8 = 32 tiles) with a budget of
78,400 cycles (64 T), so its deadline falls at about 65 T. Context 0 has the
earlier deadline and is granted every row that it offers.

=======================================  =============================  ====================================
Event, in tiles from context 0's START   Bit 0            Bit 1
=======================================  =============================  ====================================
Context 0 misses its deadline            about 8 T                      about 8 T
Context 0 ends                           64 T, all 64 tiles             about 9 T, with the tile it missed in
Context 1 ends                           about 96 T                     about 41 T
Context 1's margin                       about -31 T (-38,000 cycles)   about +24 T (+29,000 cycles)
=======================================  =============================  ====================================

The margin is context 1's cycles to spare at its JOB_END, that is its deadline
(the time count at which the context counts it late) less the cycle of its
JOB_END, and it is negative when the job misses. For a context 1 job of N
tiles with a budget of 2N T, the deadline falls at about (2N + 1) T. With the
bit 0 that job ends at about (64 + N) T, a margin of about (N - 63) T, and
with the bit 1 at about (9 + N) T, a margin of about (N - 8) T. Context 1
therefore misses with the bit 0 and meets its deadline with the bit 1 for any
job of about 9 to 62 tiles, and the chosen 32 tiles sit well inside that range
(Design review, DR-M3). The abort's bench runs the case once with each value of
the bit and prints context 1's margin as a figure of its own each time.

Logic
-----

Each context gains one register bit, abort_at_deadline, written with BUDGET
and reset with the context, and one term. The term sets aborting and the
aborted flag in the cycle that sets the missed flag, under the conditions
that a taken ABORT needs: the context is not idle, not ending and not already
aborting. A miss is found only while the job is live, and a live job is
neither idle nor ending, so the term needs only the bit and the aborting flag.

The bit joins the job registers, whose gate (u_job_gate) opens on every
command to the context and not only on a WRITE of BUDGET. It therefore keeps
its load condition as a hold multiplexer (see Test and clock gating). The
aborting flag and the job flags are clocked through the context's control gate
(u_clock_gate), which is open whenever the context is not idle, so the new
term needs no wider enable. The change costs about one flop and nine gates a
context, four flops and about 36 gates in all.

Sources and layout
------------------

The context unit of rtl/ is locked as rds uses it. rds_deep's change of the
unit, and the matching changes of the reference model and of the locked
benches, are patches in eco/ (context.patch, model.patch and bench.patch),
which ``make eco-src`` applies to a copy of the sources in build/eco2/src.
rds_deep is synthesized and laid out from that copy, whose design file is
eco/design.json, so its layout and netlist hold the abort together with the
rest of the RTL. Release 3.2 first made the change as a metal-only ECO on
release 3.1's routed rds_deep (Releases).

Targets of the abort
--------------------

====================================================  =========================================  ===========================================================
Figure                                                Target                                     Measured by
====================================================  =========================================  ===========================================================
Overload margin with the bit 0                        below 0, at most -1 cycle                  the abort's bench, ``FIGURE overload_margin_kept_cycles``,
                                                                                                 goal in rds-deep
Overload margin with the bit 1                        at least 0 cycles                          the abort's bench, ``FIGURE overload_margin_aborted_cycles``,
                                                                                                 goal in rds-deep
Function with every bit 32 written 0                  equal to rds_deep without the patch        a proof of the patched context unit against the unit of
                                                                                                 rtl/, cycle for cycle from reset at rds_deep's
                                                                                                 parameters, with a fault case
====================================================  =========================================  ===========================================================

Verification
------------

The abort's tests are written from the interface: the overload case (two runs, one figure
each) and the contention rows of Interface that name bit 32, seven runs in
all. They stand in a bench top of their own, and the locked rds_deep bench on
the patched RTL and model, whose runs all write the bit 0, runs them too. The
sign-off command runs only the design file's bench and allows it twelve runs,
so the design file keeps the twelve locked runs and appends to seven of them a
test of the abort, which starts from a core reset and the bench's power-up settings once
the locked test has ended. The locked tests run exactly as before, and the
overload figures reach the sign-off's goals. The bench top of its own serves
coverage, mutants and the fault cases. Sign-off's equivalence checks rds_deep's
netlist against the patched RTL, and the proof of the context unit against the
unit of rtl/ shows that nothing else moved.

Repository
----------

The README is kept short. It gives what the design is, the layout picture, one
table of the current release's targets and results by configuration, the test
command, the tools, the open items, and one line for each earlier release with
its commit. The rebuild commands and the history of earlier releases are kept
in Releases, a document of its own.

RTL freeze
==========

Release 1.0's RTL was frozen at commit 6400e64, with ``NUM_CONTEXTS`` at 4. The
outline is fixed at a core of 187.49 x 117.18 um in a die of 191.59 x 121.50 um
(23,278 um2), sized for 52% starting utilization, and the sign-off
configuration holds the die area to it as a goal. Release 2.0's RTL is frozen at
commit 727b712 in the same outline. Coverage is part of the
checks run on every landing. Later RTL changes need a reason from a report, a
review or a failing test.