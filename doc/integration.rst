=======================
RDS integration notes
=======================

One RDS instance sits in each application processor, between the camera port
of the network on chip and the ISP input. It reads raw frames from a ring
buffer in DRAM over a 256-bit AXI4 read port, takes two live preview streams
from the camera side, and sends tile rows and live segments to the ISP on one
128-bit stream. Software drives it through a 64-bit command stream and reads
its responses from a second one. The ports and formats are defined in
Interface and the design in the Plan.

Clocks
======

=========  =========  ========  ======================================================
Clock      Frequency  Period    Notes
=========  =========  ========  ======================================================
core_clk   800 MHz    1.250 ns  one eighth of the 6,400 MT/s LPDDR5 rate, enters mid-south
cam_clk    533 MHz    1.876 ns  asynchronous to core_clk, enters on the west edge
shift      100 MHz    10 ns     both clock pins in scan shift
=========  =========  ========  ======================================================

Every crossing between the two clocks is inside the block. Both clocks must run
during any reset. cam_clk may stop while no live word is offered, but a live
stream does not return from a reset until it runs again.

Resets
======

Both resets are active low. They may be asserted at any time and released at
any time. Each is released inside the block through a two-flop synchronizer on
its own clock, and the cam synchronizer takes cam_rst_n AND core_rst_n. The
minimum low times below are derived in the Plan, section Minimum lengths.

==========  =====================================================  ==========================================
Reset       ARESETn of                                             Minimum low time
==========  =====================================================  ==========================================
core_rst_n  fabric read port, command, response and ISP streams    16 core_clk and 8 cam_clk cycles (20 ns)
cam_rst_n   live0 and live1 inputs                                 8 cam_clk cycles (15 ns)
==========  =====================================================  ==========================================

The peers on a port share its reset, so the fabric drops outstanding reads and
the ISP drops a partial packet together with the block. A core reset also
resets the block's live write sides, which hold liveN_tready low, so the
cameras need not be reset with it. If a peer needs a longer reset than the
table gives, its own minimum governs. No port takes a transfer while the logic
behind it is in reset, and the effect of each reset alone is given in the
Plan, section Resets.

Commands
========

Software writes a context's registers and starts, aborts or queries a job with
one 64-bit command word each. The decoder handles one word at a time, in 3 to
8 core_clk cycles (see Interface, Command stream). The exception is a START
that passes the rules checked without a division, which then waits for the
ring checks. The next word is taken 86 cycles after such a START when it is
accepted and 87 when it is refused with RING, where release 1.0 took 7 and 8.
cmd_tready stays low meanwhile, so no command to any context is taken during
the checks. Software should keep cmd_rsp_tready high. While the response queue
stays full, job ends and refusals wait, but live errors beyond a small count
are lost (see Interface, Response stream).

Frames and lines
================

=================  ===========================================  ======================
Rule               Value                                        If broken
=================  ===========================================  ======================
Frame width        multiple of 8 pixels, 128 to 65,528          refused (SIZE)
Frame height       even, 64 to 65,534                           refused (SIZE)
Format             RAW10, RAW12 or RAW16                        refused (FORMAT)
Live line width    multiple of 8 pixels                         padded, LIVE_ERROR
Live frame start   liveN_tuser on the first word of a frame     words dropped until the next one
=================  ===========================================  ======================

Common sizes such as 4,000 x 3,000, 4,032 x 3,024, 3,840 x 2,160 and
1,920 x 1,080 are accepted. Where the width is not a multiple of 128, or the
height of 64, the last tile column or band overlaps the one before it.

Ring and stride
===============

==================================================================  ==============================
Rule                                                                If broken
==================================================================  ==============================
RING_BASE, RING_SIZE, FRAME_ADDR and STRIDE multiples of 32 bytes   refused (ALIGN)
STRIDE at least the line's bytes                                    refused (STRIDE)
RING_SIZE nonzero, FRAME_ADDR inside the ring                       refused (RING)
RING_BASE + RING_SIZE not above 2^40                                refused (RING)
RING_SIZE a multiple of STRIDE and at least height x STRIDE         refused (RING), ring checks
Frame offset in its line plus the line's bytes at most STRIDE       refused (RING), ring checks
==================================================================  ==============================

A line holds width x 5/4 bytes in RAW10, width x 3/2 in RAW12 and width x 2 in
RAW16. The ring holds whole lines, so a line never wraps, and the frame may
start in any line of the ring. It may also start inside its line, behind a
line header for example, when the offset (FRAME_ADDR - RING_BASE modulo STRIDE)
plus the line's bytes is at most STRIDE. Every fabric read of a job then lies
inside its ring.

Release 1.0 did not check the last three rules. Software written for it that
keeps to them sees no change beyond the START timing (see Commands). A job that
breaks one of them is refused with RING in release 1.1, where release 1.0 read
past the ring's end or wrapped at 2^40.

The throughput target holds when STRIDE is an odd multiple of 256 bytes and
RING_SIZE a multiple of 4 KB, that is of 16 lines. Then at most one frame row
in 16 of a tile column crosses a 4 KB boundary, which costs a second burst.
Other strides are read correctly but may be slower, down to about 1,620 cycles
a tile where every row of a column crosses.

===============  ======  ==========  =====================
Frame            Format  Line bytes  STRIDE for full rate
===============  ======  ==========  =====================
4,000 x 3,000    RAW10   5,000       5,376 (21 x 256)
4,032 x 3,024    RAW12   6,048       6,400 (25 x 256)
3,840 x 2,160    RAW10   4,800       4,864 (19 x 256)
1,920 x 1,080    RAW16   3,840       3,840 (15 x 256)
===============  ======  ==========  =====================

Fabric
======

The fabric port is an AXI4 read master with 40-bit addresses, 32-byte beats,
INCR bursts of at most 9 beats that never cross 4 KB, and 16 IDs used in turn.
The fabric may return bursts of different IDs in any order and interleave their
beats.
mem_rready stays high, so the fabric never sees back-pressure on read data.
A tile row needs 9 beats every 17 cycles at most, 53% of the port. The full
tile rate needs the time from an AR transfer to its burst's last beat to stay
within about 220 core_clk cycles (275 ns) at the block's pins, where the
margin is 1 to 3%. An error response is reported to software and the data are
sent as read, without a retry.

ISP
===

The ISP receives packets on one AXI4-Stream with eight 16-bit pixels a beat.
isp_tid tells the source (0 to 5 a context, 8 and 9 the live streams), and
isp_tuser carries line start, line end, tile or frame start and tile end
(see Interface, ISP output).

A tile row is 17 beats, 136 pixels covering the tile's 128 columns and 4
halo pixels each side, and a tile is 72 rows, its 64 rows and 4 halo rows
above and below. Halo pixels outside the frame are mirrored about the edge
pixel, so the Bayer phase is kept. A live segment is at most 16 beats, and a
live line arrives as one or more segments. Packets never interleave. Live
segments take precedence over tile rows at every packet boundary, and tile
rows of different contexts interleave row by row in deadline order. The ISP
must therefore sort packets by isp_tid, and it can expect the rows of one
context in order.

The ISP may hold isp_tready low at any time. Each live FIFO absorbs about
350 ns of stall at the full camera rate, after which liveN_tready falls and
the camera is held back. The ISP lands the port straight in its line memories,
so its side of the port uses 65% of the period in each direction (812.5 ps).

Block integration
=================

The block is delivered as a hard macro for the seven-layer stack, with its
outline, pins and supply fixed by the final layout. ``make views`` writes the
views below into build/rds/views/, and ``make views-readback`` reads them back
as a parent would (see Read-back). For another final layout, such as an ECO's,
both targets take its folder from BACKEND_RESULTS, BACKEND_REPORTS,
BACKEND_LOGS and RESULT_DIR.

Release 1.1 is an ECO on release 1.0's layout, with the same outline, pins,
supply and pin order. ``make eco-views`` writes its views, the same files as
below, into build/eco1/rds/views/ and reads them back. Only the netlist, the
GDS, the timing models, the SPEF, the SDCs' reference registers and the scan
chains differ from 1.0's: the ring checker's 98 flops join three of the
core_clk chains, the longest of which now holds 1,366 flops against 1.0's
1,300.

Views
-----

===================  ===================  ========  ================  ===============================================================
View                 File                 Target    Corner            Limits
===================  ===================  ========  ================  ===============================================================
GDS                  rds.gds              views                       the macros are empty cells, to be filled from their own GDS
Abstract (LEF)       rds.lef              views                       M1 to M7 blocked over the whole outline, no detail inside
Timing model         rds_SS.lib           views     SS 0.63 V 100 C   ports only, functional mode only, no -through or -to exceptions
Timing model         rds_TT.lib           views     TT 0.70 V 25 C    as SS
Timing model         rds_FF.lib           views     FF 0.77 V 0 C     as SS
Parasitics (SPEF)    rds_SS.spef,         views     SS, TT, FF        one set of extraction rules serves every corner
                     rds_TT.spef,
                     rds_FF.spef
Netlist              rds.v                views                       scan-inserted, with fill and tap cells that have no Liberty view
SDC                  rds_func_SS.sdc,     views     SS, TT, FF        one for each mode and corner, standing alone (see Constraints)
                     rds_func_TT.sdc,
                     rds_func_FF.sdc,
                     rds_shift_SS.sdc,
                     rds_shift_TT.sdc,
                     rds_shift_FF.sdc
Scan chains          rds_scan_chains.txt  views                       traced in the final layout
Stack script         flow/platform.tcl    platform                    the kit's DRC and LVS decks apply unchanged
===================  ===================  ========  ================  ===============================================================

Each timing model and its SPEF come from a session of their own, whose
target is the model's file (build/rds/views/rds_SS.lib, for example). The
SDCs come from a session for each mode and corner, the other views from the
SS session, and the scan chains from a session of their own.

Outline and pins
----------------

The outline is 191.592 x 121.5 um. Its pins lie on the edges as below, on the
block's own tracks, each 0.024 um wide and reaching 0.084 um into the block.

=====  =====  =====  ==========================================================================================
Side   Layer  Pins   Ports
=====  =====  =====  ==========================================================================================
north  M5     324    mem_*
east   M4     139    isp_*
south  M5     159    cmd_*, cmd_rsp_*, cmd_irq, core_clk, core_rst_n, scan_en, test_mode, scan_in, scan_out
west   M4     138    live0_*, live1_*, cam_clk, cam_rst_n
=====  =====  =====  ==========================================================================================

The block is placed unmirrored (R0), with its origin on a multiple of
0.192 um in x and 0.048 um in y, so that its M4 and M5 pins and its M7
straps lie on the parent's tracks. The block uses M1 to M7. Its signals run
on M2 to M7 and its grid's straps on M5 to M7, and the abstract blocks M1 to
M7 over the whole outline, so the parent routes nothing over the block and
its wires end at the edge pins.

Supply
------

VDD and VSS are pins on M7 only, as straps 0.544 um wide that run the height
of the core, each rail every 6 um. The block has one supply domain. The parent
lands its supply from above M7 on the feed points below, one for each rail
every 30 um in x and y, in block coordinates from the outline's lower left
corner. The block's own static drop is given from these points, so the
parent's drop to them adds to it.

====  ============================  ============================  ======
Rail  Columns, x (um)               Rows, y (um)                  Points
====  ============================  ============================  ======
VDD   9.552 + 30 k, k = 0 to 5      15.75 + 30 k, k = 0 to 3      24
VSS   24.552 + 30 k, k = 0 to 5     15.75 + 30 k, k = 0 to 3      24
====  ============================  ============================  ======

Port budgets
------------

The parent's logic outside each port must meet the budgets below, which are
the shares of the period that constraints/rds_func.sdc gives to the outside
(set_input_delay and set_output_delay). For an output the budget includes the
setup time of the parent's register.

=====================  ======  ======  ======================  ======================
Group                  Side    Clock   Outside, inputs         Outside, outputs
=====================  ======  ======  ======================  ======================
cmd_*, cmd_rsp_*, irq  south   core    40% (500 ps)            40% (500 ps)
mem_*                  north   core    50% (625 ps)            45% (562.5 ps)
live0_*, live1_*       west    cam     45% (844.2 ps)          40% (750.4 ps)
isp_*                  east    core    65% (812.5 ps)          65% (812.5 ps)
scan_in, scan_out      south   both    40% of 10 ns in shift   40% of 10 ns in shift
=====================  ======  ======  ======================  ======================

The budgets count from the mean clock arrival at the block's registers, so
the parent's tree must clock its port registers at that arrival. The clock
report of the final layout of run 10 gives these insertion delays from the
clock pins.

=========  ======  =========================  ==============
Clock      Corner  Registers                  Macros
=========  ======  =========================  ==============
core_clk   SS      237 to 256 ps, mean 246    242 to 262 ps
core_clk   FF      137 to 155 ps, mean 144    141 to 156 ps
cam_clk    SS      106 to 115 ps, mean 111    119 to 120 ps
cam_clk    FF      61 to 72 ps, mean 67       72 to 73 ps
=========  ======  =========================  ==============

Inputs are timed as driven by BUFx2_ASAP7_75t_R, and outputs into 10 fF on
the ISP port and 5 fF elsewhere. Setup has a clock uncertainty of 3% of the
period and hold one of 8 ps, with 5% on-chip variation. Every input is
registered next to its pin and every output comes from a register. The
resets have no budget, because their assertion is asynchronous and their
release is synchronized inside the block (see Resets). mem_arsize and
mem_arburst are constant and have no timing arcs.

Constraints
-----------

The SDC of each mode and corner stands alone. It sources no file and calls no
procedure beyond the SDC commands, so a parent flow reads it as it is. It is a
copy of constraints/rds_func.sdc or constraints/rds_shift.sdc in which the
reference of every port budget is written out as one register's clock pin,
given to set_input_delay and set_output_delay with -reference_pin. That
register is the one whose clock arrival lies nearest the mean of its clock's
registers at the corner, which is the reference that the sign-off command's
SDC helper gives.

The references are found as the sign-off timing finds them. The helper picks
each register in a timer session of its own for every mode and corner, on the
final layout with parasitics extracted by the kit's full rules and via
resistances. The register nearest the mean differs by corner, which is why
each corner has its own SDC, and both modes take the same register at a
corner. Read in the sign-off timing session in place of the source
constraints and the helper, the SDCs of the release 1.0 layout give the same
worst setup and hold slack at every mode and corner, and the same slack at the
ISP, fabric, live and scan ports.

A parent that times the block through its timing model counts the budgets
from the clock pin, as the model's arcs do, and leaves out -reference_pin,
whose register the model does not have.

Clock and reset pins
--------------------

core_clk and core_rst_n enter on the south edge, cam_clk and cam_rst_n on the
west edge. Each clock pin drives the block's own tree, whose insertion delays
are given above, and the parent balances its own tree to them. The resets are
asynchronous inputs with the minimum low times given in Resets. In test mode
they bypass their synchronizers (see Test).

Timing models
-------------

Each timing model is written in a session with its corner alone, from the
final layout with its extracted parasitics and the corner's functional SDC
without its input driver. It gives a setup and a hold arc from the clock pin to every
input and an early and a late clock-to-output arc to every output, as tables
of the clock pin's slew and the load, and these arcs contain the block's clock
insertion. The setup and hold arcs hold the SDC's 5% derate. The
clock-to-output arcs do not, so the parent derates the block's instance as its
other cells.

The models leave out path exceptions with -through or -to, which makes them
tighter than the block on the crossings between core_clk and cam_clk. They
are written in functional mode only. The macros have typical timing views
only, so arcs through them are estimates. No port path of the ISP or fabric
port passes a macro.

The read-back of the run 10 layout timed the ports of the ISP and fabric both
through the models and through the block's netlist and SPEF, with the
functional SDC and its derate, and with the budgets counted from the clock
pin as the models count them. At isp_tready, isp_tdata and mem_rdata, for
setup and hold at SS, TT and FF, the models and the block agreed within 1 ps.

Test
----

The SDC of each mode holds scan_en and test_mode as below. Capture cycles,
with scan_en low and test_mode high, have no constraints of their own.

==========  =======  =========  ==================================  ============
Mode        scan_en  test_mode  Clocks                              SDC
==========  =======  =========  ==================================  ============
Functional  0        0          core_clk 800 MHz, cam_clk 533 MHz   rds_func.sdc
Shift       1        1          both 100 MHz                        rds_shift.sdc
==========  =======  =========  ==================================  ============

In test mode core_rst_n and cam_rst_n reach the flops directly, past their
synchronizers, so the tester holds both high during shift. Ten chains run
through every flop but the four in the reset synchronizers. Every chain is
clocked on the rising edge, and every scan flop (SDFHx1) has only a QN
output, so a chain inverts once for each flop that it passes.
rds_scan_chains.txt gives each chain's register order and, for each register,
whether it holds the complement of the bit shifted in and whether scan_out
shows the complement of its state. It is traced in the final layout from each
scan_in pin through SI and QN to its scan_out pin, with every scan flop's SE
driven from scan_en, so a layout changed by an ECO is described as it stands.
The chains of the run 10 layout are these.

======  ===========  ============  ========  =====  =================
Chains  Input        Output        Clock     Flops  scan_out inverted
======  ===========  ============  ========  =====  =================
0 to 3  scan_in[k]   scan_out[k]   core_clk  1,300  no
4 to 7  scan_in[k]   scan_out[k]   core_clk  1,299  yes
8, 9    scan_in[k]   scan_out[k]   cam_clk   209    yes
======  ===========  ============  ========  =====  =================

Power and IR drop
-----------------

Both figures are estimates, because the macros have typical timing and power
views only and no layout. Run 10 gave 69.1 mW at TT on the workload test of
the testbench, most of it (55.3 mW) in the macros. Its static IR drop from
ideal supplies at the feed points was 2.46% on VDD and 2.47% on VSS, against
the specification's 3% for each rail.

Read-back
---------

``make views-readback`` places the abstract with the SS timing model as the
only macro of an empty parent 38.4 um larger on every side. It checks that
the abstract names no layer above M7, that the abstract, the timing model and
the block's DEF agree on every pin's name, direction, side and layer, that
the pins lie on the parent's tracks, and that every feed point lies on a
strap of its own rail. It then routes a parent net to each of the 760 signal
pins, and fails if any wire has a violation or runs over the block. A copy of
the abstract with an M8 shape, a pin of the wrong direction and a missing
strap must be refused. The timing part reads the netlist with the SDC of each
mode and corner and the corner's SPEF into the timing tool, without the
sign-off command's helper, and reports the block's own slack, and compares the
models with the block at the ports as above. It first refuses an SDC that
sources a file or calls at_mean_arrival or mean_clock_arrival, and an SDC that
still sources the helper must be refused in this way.
