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

=========  ==========  ==========  ===========================================================
Clock      Frequency   Period      Notes
=========  ==========  ==========  ===========================================================
core_clk   800 MHz     1.250 ns    6400 grade, one eighth of the 6,400 MT/s LPDDR5 rate
core_clk   937.5 MHz   1.0666 ns   7500 grade, one eighth of the 7,500 MT/s LPDDR5X rate
cam_clk    533 MHz     1.876 ns    asynchronous to core_clk, enters on the west edge
shift      100 MHz     10 ns       both clock pins in scan shift
=========  ==========  ==========  ===========================================================

One layout is signed off in both grades. core_clk enters mid-south.

Every crossing between the two clocks is inside the block. Both clocks must run
during any reset. cam_clk may stop once it has run 4 cycles after the last
word taken, and while no live word is offered. A live stream does not return
from a reset until cam_clk runs again.

Resets
======

Both resets are active low. They may be asserted at any time and released at
any time. Each is released inside the block through a two-flop synchronizer on
its own clock, and the cam synchronizer takes cam_rst_n AND core_rst_n. The
minimum low times below are derived in the Plan, section Minimum lengths.

==========  =====================================================  ==========================================
Reset       ARESETn of                                             Minimum low time
==========  =====================================================  ==========================================
core_rst_n  fabric read port, command, response and ISP streams    16 core_clk and 8 cam_clk cycles (20 ns, 17.1 ns)
cam_rst_n   live0 and live1 inputs                                 8 cam_clk cycles (15 ns)
==========  =====================================================  ==========================================

The peers on a port share its reset, so the fabric drops outstanding reads and
the ISP drops a partial packet together with the block. A core reset also
resets the block's live write sides, which hold liveN_tready low, so the
cameras need not be reset with it. If a peer needs a longer reset than the
table gives, its own minimum governs. No port takes a transfer while the logic
behind it is in reset, and the effect of each reset alone is given in the
Plan, section Resets. The core reset's time in ns is given for the 6400 and
the 7500 grade.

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
within the reorder ring's cover at the block's pins. The cover is a number of
core_clk cycles, about 235, so in ns it depends on the grade. The fetch
engine's unit test measured these (Plan, section Fabric latency):

=====  =========  ==================  ===============================================
Grade  core_clk   Cover               Beyond the cover
=====  =========  ==================  ===============================================
6400   800 MHz    about 294 ns        the bench's 220 cycles (275 ns) keep 1 to 3%
7500   937.5 MHz  about 251 ns        275 ns is 258 cycles, where a RAW16 tile takes
                                      about 1,413 cycles against the 1,300 target
=====  =========  ==================  ===============================================

The workload's latencies of 125 to 225 ns are 117 to 211 cycles at 937.5 MHz
and lie inside the 7500 grade's cover. An error response is reported to
software and the data are sent as read, without a retry.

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
segments take precedence over tile rows at every packet boundary. A segment
counts once its first beat has reached the output stage, which a stream's next
segment does only after its previous one has left, so one tile row may go
between two segments of a stream. Tile rows of different contexts interleave
row by row in deadline order. The ISP must therefore sort packets by isp_tid,
and it can expect the rows of one context in order.

The ISP may hold isp_tready low at any time. Each live FIFO absorbs about
350 ns of stall at the full camera rate, after which liveN_tready falls and
the camera is held back. The ISP lands the port straight in its line memories,
so its side of the port uses 65% of the period in each direction (812.5 ps in
the 6400 grade, 693.3 ps in the 7500 grade).

Block integration
=================

The block is delivered as a hard macro for the seven-layer stack, with its
outline, pins and supply fixed by the final layout. One layout is signed off
in two speed grades, named by the LPDDR rate whose eighth is core_clk.

=====  =========  ==========  ======================  ================
Grade  core_clk   Period      Sign-off configuration  Design file
=====  =========  ==========  ======================  ================
6400   800 MHz    1,250 ps    rds                     design.json
7500   937.5 MHz  1,066.6 ps  rds-7500                design_7500.json
=====  =========  ==========  ======================  ================

``make views`` writes the views below into build/rds/views/, and ``make
views-readback`` reads them back as a parent would (see Read-back). For another
final layout, such as an ECO's, both targets take its folder from
BACKEND_RESULTS, BACKEND_REPORTS and BACKEND_LOGS. A folder that holds only
the final database (final.odb, final.def, final.v and final.gds) needs make's
``-o`` option for each of the four files, so that make does not try to
rebuild them.

Views
-----

The layout, the abstract, the netlist, the parasitics and the scan chains are
the same in both grades. The timing models and the SDCs carry the grade in
their names, because the SDC of each grade has its own core period and port
budgets.

===================  ===========================  ================  ============================================================
View                 File                         Corner            Limits
===================  ===========================  ================  ============================================================
GDS                  rds.gds                                        the macros are empty cells, to be filled from their own GDS
Abstract (LEF)       rds.lef                                        M1 to M7 blocked over the whole outline, no detail inside
Netlist              rds.v                                          scan-inserted, with fill and tap cells that have no Liberty view
Parasitics (SPEF)    rds.spef                     SS, TT, FF        one extraction, with via resistance, serves every corner
Timing model         rds_SS_6400.lib,             SS 0.63 V 100 C   ports only, functional mode only, no -through or -to exceptions
                     rds_SS_7500.lib
Timing model         rds_TT_6400.lib,             TT 0.70 V 25 C    as SS
                     rds_TT_7500.lib
Timing model         rds_FF_6400.lib,             FF 0.77 V 0 C     as SS
                     rds_FF_7500.lib
SDC                  rds_MODE_CORNER_GRADE.sdc    SS, TT, FF        one for each mode (func, shift), corner and grade, standing
                     (rds_func_SS_7500.sdc, ...)                    alone (see Constraints)
Scan chains          rds_scan_chains.txt                            traced in the final layout
Stack script         flow/platform.tcl                              the kit's DRC and LVS decks apply unchanged
===================  ===========================  ================  ============================================================

The SPEF is extracted as the sign-off timing extracts it, with the kit's full
rules and the resistance of every cut, so it is the file that sign-off times.
The ASAP7 kit has one set of extraction rules, so the same file serves every
corner. A few flat instance and net names of the reset synchronizers hold a
slash, which the SPEF escapes (``u_core_reset_sync\/_01_``) as the netlist
does. The abstract, netlist and GDS come from one session, the SPEF from
another, each SDC from a session for its mode, corner and grade, each timing
model from a session with its corner and grade alone, and the scan chains from
a session of their own.

Outline and pins
----------------

The outline is 191.592 x 121.5 um. Its pins lie on the edges as below, on the
block's own tracks, each 0.024 um wide and reaching 0.084 um into the block.
Every release from 1.1 on has this outline and the same pins, macro places and
supply straps, so one parent floorplan and grid serve them all.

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
setup time of the parent's register. cam_clk and its budgets are the same in
both grades.

=====================  ======  ======  ==========  ================  ================  ================  ================
Group                  Side    Clock   Share       Inputs, 6400      Outputs, 6400     Inputs, 7500      Outputs, 7500
=====================  ======  ======  ==========  ================  ================  ================  ================
cmd_*, cmd_rsp_*, irq  south   core    40%, 40%    500 ps            500 ps            426.6 ps          426.6 ps
mem_*                  north   core    50%, 45%    625 ps            562.5 ps          533.3 ps          480 ps
live0_*, live1_*       west    cam     45%, 40%    844.2 ps          750.4 ps          844.2 ps          750.4 ps
isp_*                  east    core    65%, 65%    812.5 ps          812.5 ps          693.3 ps          693.3 ps
scan_in, scan_out      south   both    40%, 40%    4 ns in shift     4 ns in shift     4 ns in shift     4 ns in shift
=====================  ======  ======  ==========  ================  ================  ================  ================

The budgets count from the mean clock arrival at the block's registers, so
the parent's tree must clock its port registers at that arrival. The
read-back gives these insertion delays from the clock pins, as the midpoint of
the early and late arrival with the SDC's 5% derate. They are the same in both
grades, and the mean at each corner is the latency of the reference register
that sign-off reports. The figures are from run 31, release 3.3's layout.
Against release 3.1's (274.2 ps for core_clk and 202.4 ps for cam_clk at SS),
core_clk arrives 3.3 ps earlier and cam_clk 0.5 ps earlier, so a parent tree
balanced to 3.1 must clock its port registers of both clocks that much earlier.

=========  ======  =========  ==============  =========  ==============
Clock      Corner  Registers  Range (ps)      Mean (ps)  Macros (ps)
=========  ======  =========  ==============  =========  ==============
core_clk   SS      10,457     257.2 to 281.6  270.9      264.4 to 277.9
core_clk   TT      10,457     191.1 to 209.2  200.8      195.4 to 206.6
core_clk   FF      10,457     153.7 to 168.7  161.6      157.0 to 167.0
cam_clk    SS      420        196.5 to 206.4  201.9
cam_clk    TT      420        143.2 to 149.8  146.7
cam_clk    FF      420        111.4 to 118.9  115.7
=========  ======  =========  ==============  =========  ==============

Inputs are timed as driven by BUFx2_ASAP7_75t_R, and outputs into 10 fF on
the ISP port and 5 fF elsewhere. Setup has a clock uncertainty of 3% of the
period and hold one of 8 ps, with 5% on-chip variation. Every input is
registered next to its pin and every output comes from a register. The
resets have no budget, because their assertion is asynchronous and their
release is synchronized inside the block (see Resets). mem_arsize and
mem_arburst are constant and have no timing arcs.

Constraints
-----------

The SDC of each mode, corner and grade stands alone. It sources no file, reads
no environment variable and calls no procedure beyond the SDC commands, so a
parent flow reads it as it is. It is a copy of constraints/rds_func.sdc or
constraints/rds_shift.sdc in which the grade's core period is written in as a
number and the reference of every port budget is written out as one register's
clock pin, given to set_input_delay and set_output_delay with -reference_pin.
That register is the one whose clock arrival lies nearest the mean of its
clock's registers at the corner, which is the reference that the sign-off
command's SDC helper gives. The crossing bounds (set_max_delay) are 1,066.6 ps
in both grades.

The references are found as the sign-off timing finds them: the helper picks
each register in a session of the open timer for every mode, corner and grade,
on the final layout with the views' parasitics. The register nearest the mean
differs by corner, which is why each corner has its own SDC. Both modes and
both grades take the same register at a corner, and in run 31, release 3.3's
layout, all 24 references equal those of the sign-off runs of both
configurations.

At a setup check against -reference_pin, the sign-off timer takes the
reference register's late clock arrival, as it takes the launch. A timer that
takes the reference path early there, with pessimism removal on the shared
part of the tree, reads the output budgets tighter than sign-off does.

ASAP7's clock gates (ICGx*), with SE held high as in shift mode, pass no
rising edge in OpenSTA, because the condition on their falling arc disables
the default arc. The sign-off timer drops that condition, and a parent that
times shift mode must do the same, or the registers behind the gates go
untimed. The read-back reads such copies of the kit's sequential libraries.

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
final layout with the views' SPEF and the corner's functional SDC of its grade
without its input driver. It gives a setup and a hold arc from the clock pin
to every input and an early and a late clock-to-output arc to every output, as
tables of the clock pin's slew and the load, and these arcs contain the
block's clock insertion. The setup and hold arcs hold the SDC's 5% derate. The
clock-to-output arcs do not, so the parent derates the block's instance as its
other cells. The two grades' models of a corner differ only in core_clk's
minimum period, which holds the grade's setup uncertainty (37.5 ps or
32.0 ps), so every arc is the same.

The models leave out path exceptions with -through or -to, which makes them
tighter than the block on the crossings between core_clk and cam_clk. They
are written in functional mode only. The macros have typical timing views
only, so arcs through them are estimates. No port path of the ISP or fabric
port passes a macro.

Test
----

The SDC of each mode holds scan_en and test_mode as below. Capture cycles,
with scan_en low and test_mode high, have no constraints of their own.

==========  =======  =========  ==================================  ================
Mode        scan_en  test_mode  Clocks                              SDC
==========  =======  =========  ==================================  ================
Functional  0        0          core_clk 800 or 937.5 MHz, 533 MHz  rds_func_*.sdc
Shift       1        1          both 100 MHz                        rds_shift_*.sdc
==========  =======  =========  ==================================  ================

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
The chains of run 31, release 3.3's layout, are these.

======  ===========  ============  ========  =====  =================
Chains  Input        Output        Clock     Flops  scan_out inverted
======  ===========  ============  ========  =====  =================
0 to 6  scan_in[k]   scan_out[k]   core_clk  1,307  yes
7       scan_in[7]   scan_out[7]   core_clk  1,306  no
8, 9    scan_in[k]   scan_out[k]   cam_clk   209    yes
======  ===========  ============  ========  =====  =================

Power and IR drop
-----------------

Every figure below is an estimate, because the macros have typical timing and
power views only and no layout. The macros' views charge a fixed energy on
every edge of every clock pin, so each figure is given with that clock-pin
share beside it, and the macros' own clock gating in silicon would lower it.
Power is at TT on the workload test of the testbench, as the sign-off command
computes it, with 1.5 mW added for each register file and 3 mW for each RAM.
The tile window is the single-context tiling phase and the contexts window the
phase with every context and both live inputs (see the plan, section Power).
The figures are from run 31, release 3.3's layout.

======  ===============  ==========  ===============  ===========  =========  =========
Grade   Window           Power (mW)  Clock pins (mW)  Cells (mW)   VDD drop   VSS drop
======  ===============  ==========  ===============  ===========  =========  =========
6400    whole run        31.9        6.1              6.4          1.37%      1.25%
6400    tile             36.5        9.1              7.9          1.78%      1.58%
6400    contexts         30.1        4.9              5.8          1.21%      1.13%
7500    whole run        34.0        7.1              7.5          1.52%      1.36%
7500    tile             39.4        10.7             9.2          2.00%      1.74%
7500    contexts         31.9        5.8              6.8          1.34%      1.22%
======  ===============  ==========  ===============  ===========  =========  =========

Idle, with both clocks running, no job and no live traffic, the block takes
21.7 mW at 800 MHz and 22.0 mW at 937.5 MHz, of which 19.3 mW are the macros'
fixed power and leakage in their views and none their clock pins, which stay
stopped (``make power-idle``, 4,000 idle cycles after both resets). The worst drop of both rails lies
beside reorder macro 0, VDD 2.7 um from it at (108.4, 117.5) um and VSS on
its own supply terminals, where the ring's clock pins and the fabric return
draw. The drop is counted from the block's own feed points, so a
parent's drop to them adds to it; at 937.5 MHz the busiest window leaves
1.00 points of the 3% to the parent.

Clock gates
-----------

The block gates its own clocks: 103 clock gates (ICGx2 cells), 18 of them on
the macros' clock pins, each enabled by that macro port's access, and the rest
on register groups; 9,612 of 10,877 registers are on a gated branch. Every gate is
inside the block's tree, which balances the gated branches against the ungated
registers, so a parent's tree sees only the clock pins core_clk and cam_clk
with the insertion given under Port budgets, and builds nothing inside the
block. In shift mode scan_en holds every gate open. The Liberty models carry
no power, so a parent's power analysis takes the block's power from the table
above, or from its own simulation of the netlist with the SPEF; a
vectorless analysis that gives every gated clock the activity of its root
clock overestimates the block's clock power by about the idle saving.

Read-back
---------

``make views-readback`` places the abstract with the faster grade's SS timing
model as the only macro of an empty parent 38.4 um larger on every side. It
checks that the abstract names no layer above M7, that the abstract, the
timing model and the block's DEF agree on every pin's name, direction, side
and layer, that the pins lie on the parent's tracks, and that every feed point
lies on a strap of its own rail. It then routes a parent net to each of the
760 signal pins, and fails if any wire has a violation or runs over the block.
A copy of the abstract with an M8 shape, a pin of the wrong direction and a
missing strap must be refused.

The timing part reads the netlist with the SDC of each mode, corner and grade
and then the SPEF into OpenSTA, the timer of the sign-off command, without the
helper, and reports the block's slack, its clock insertion, and the models
against the block at the ports. Every net with a load must have parasitics.
It first refuses an SDC that reads an environment variable, sources a file or
calls at_mean_arrival or mean_clock_arrival, and an SDC that does all four
must be refused in this way.

The read-back of run 31, release 3.3's layout, in both grades agrees with the
sign-off runs of both configurations, rds and rds-7500, on the same layout for
the worst setup and hold slack at every mode and corner.

=====  =====  ======  ================  ===============  ===============  ==============
Grade  Mode   Corner  Setup, read-back  Setup, sign-off  Hold, read-back  Hold, sign-off
=====  =====  ======  ================  ===============  ===============  ==============
6400   func   SS      138.1 ps          138.1 ps         42.1 ps          42.1 ps
6400   func   TT      212.5 ps          212.5 ps         26.8 ps          26.8 ps
6400   func   FF      255.3 ps          255.3 ps         14.4 ps          14.4 ps
6400   shift  SS      44.6 ps           44.6 ps          29.1 ps          29.1 ps
6400   shift  TT      390.5 ps          390.5 ps         18.3 ps          18.3 ps
6400   shift  FF      557.7 ps          557.7 ps         11.7 ps          11.7 ps
7500   func   SS      79.4 ps           79.4 ps          42.1 ps          42.1 ps
7500   func   TT      153.8 ps          153.8 ps         26.8 ps          26.8 ps
7500   func   FF      196.7 ps          196.7 ps         14.4 ps          14.4 ps
7500   shift  SS      44.6 ps           44.6 ps          29.1 ps          29.1 ps
7500   shift  TT      390.5 ps          390.5 ps         18.3 ps          18.3 ps
7500   shift  FF      557.7 ps          557.7 ps         11.7 ps          11.7 ps
=====  =====  ======  ================  ===============  ===============  ==============

At isp_tready, isp_tdata and mem_rdata, for setup and hold at SS, TT and FF in
both grades, the models and the block agree within 0.6 ps, with the budgets
counted from the clock pin as the models count them. The exception is
isp_tready hold, where the model reads 2.5 to 5.3 ps less slack than the block,
so the model is the safer of the two there.

rds_deep
========

rds_deep is the block for a 7500 part whose fabric returns reads up to 400 ns
after the request. It is delivered like rds, as a hard macro for the
seven-layer stack with its own views, and is signed off at 937.5 MHz only, in
configuration rds-deep with design file design_deep.json. Its commands,
registers, responses, packets, resets and port budgets are rds's, and
everything in the sections above holds for it except what this section gives.

What a parent changes
---------------------

=======================  ===================================  ===================================
Item                     rds                                  rds_deep
=======================  ===================================  ===================================
mem_arid, mem_rid        4 bits, 16 bursts outstanding        5 bits, 32 bursts outstanding
Fabric latency cover     235 cycles, 251 ns at 937.5 MHz      485 cycles, 517 ns
core_clk                 800 or 937.5 MHz                     937.5 MHz
Outline                  191.592 x 121.500 um                 203.958 x 129.330 um
Pins                     760 signal pins                      762 signal pins, in rds's groups,
                                                              sides and order
Macros                   10 (8 register files, 2 RAMs)        14 (12 register files, 2 RAMs)
Feed points              24 a rail                            28 on VDD, 24 on VSS
core_clk insertion, SS   270.9 ps                             303.5 ps
Spare cells              none                                 44 groups, 487 cells
=======================  ===================================  ===================================

The two extra pins are mem_arid[4] and mem_rid[4], each beside bit 3 on the
north edge. Every pin keeps rds's side and layer, and the pins of each group
keep rds's order, spread over the longer edges. The fabric must keep 32
bursts of different IDs open and may return them in any order, as for rds.
At 375 cycles (400 ns) of latency a tile takes 1,224 cycles on the bench and
1,016 in the fetch engine's unit test, against 1,300.

Outline, pins and supply
------------------------

=====  =====  =====  ==========================================================================================
Side   Layer  Pins   Ports
=====  =====  =====  ==========================================================================================
north  M5     326    mem_*
east   M4     139    isp_*
south  M5     159    cmd_*, cmd_rsp_*, cmd_irq, core_clk, core_rst_n, scan_en, test_mode, scan_in, scan_out
west   M4     138    live0_*, live1_*, cam_clk, cam_rst_n
=====  =====  =====  ==========================================================================================

The pins keep rds's sides, layers, groups and order. The pins, macros and
outline stand in flow/deep_table.txt, which the layout is checked against. The
block is placed unmirrored (R0), with its origin on a multiple of 0.192 um in
x and 0.048 um in y. VDD and VSS are M7 straps as in rds, and the parent lands
its supply on these feed points, in block coordinates:

====  ============================  ============================  ======
Rail  Columns, x (um)               Rows, y (um)                  Points
====  ============================  ============================  ======
VDD   11.979 + 30 k, k = 0 to 6     19.665 + 30 k, k = 0 to 3     28
VSS   26.979 + 30 k, k = 0 to 5     19.665 + 30 k, k = 0 to 3     24
====  ============================  ============================  ======

Clock insertion
---------------

The budgets count from the mean clock arrival at the block's registers, as
for rds. The figures are from run 31, release 3.3's layout. At SS rds_deep's
core_clk insertion is 33 ps later than rds's, and its cam_clk insertion 80 ps
earlier, so a parent tree balanced to rds must clock its port registers of
rds_deep that much later on core_clk and earlier on cam_clk. Against release
3.1's rds_deep (318.4 ps and 134.2 ps at SS), core_clk arrives 14.9 ps earlier
and cam_clk 12.6 ps earlier.

=========  ======  =========  ==============  =========  ==============
Clock      Corner  Registers  Range (ps)      Mean (ps)  Macros (ps)
=========  ======  =========  ==============  =========  ==============
core_clk   SS      11,383     292.7 to 321.7  303.5      298.8 to 318.6
core_clk   TT      11,383     215.0 to 240.1  224.1      219.3 to 236.8
core_clk   FF      11,383     170.2 to 193.3  178.8      173.8 to 190.0
cam_clk    SS      420        118.8 to 123.3  121.6
cam_clk    TT      420        84.8 to 88.7    87.4
cam_clk    FF      420        65.0 to 70.3    68.3
=========  ======  =========  ==============  =========  ==============

Power and IR drop
-----------------

The figures are estimates for the same reasons as rds's and are given the same
way, at TT on the workload, from run 31, release 3.3's layout.
The fourteen macros draw 24 mW of fixed power.

===============  ==========  ===============  ===========  =========  =========
Window           Power (mW)  Clock pins (mW)  Cells (mW)   VDD drop   VSS drop
===============  ==========  ===============  ===========  =========  =========
whole run        40.5        7.1              7.5          1.42%      1.47%
tile             46.0        10.6             9.4          1.73%      1.79%
contexts         38.5        5.8              6.8          1.31%      1.35%
===============  ==========  ===============  ===========  =========  =========

Idle, with both clocks running, no job and no live traffic, rds_deep takes
28.6 mW, of which 25.8 mW are the macros' fixed power and leakage in their
views and none their clock pins (``make power-idle`` on its layout). The worst
drop lies under the reorder block, VDD on reorder macro 2 and VSS between
reorder macros 1 and 2, where the ring's clock pins and the fabric return draw.
The busiest window leaves 1.21 points of the 3% to the parent.

Clock gates and spare cells
---------------------------

rds_deep gates its clocks as rds does, with one gate on each of its 26 macro
clock pins. Each reorder macro's write gate opens only for a beat whose own
slot lies in its bank, and its read gate only for a read of that bank. The ID,
row-table and AR entries of the fetch engine are gated by their exact load
conditions. A parent's tree sees only core_clk and cam_clk.

The spare cells stand in 44 groups over the core, denser between the live and
stitch macros, each a NAND2, NOR2, INV, BUF, AO22, OAI21 and XOR2 with their
inputs on the group's tie cells and their outputs open, and two SDFHx1 scan
flops with D tied low. The spare flops clock only in shift, through one clock
gate whose functional enable comes from a flop with its data input tied high,
and they sit in the core_clk scan chains like any other flop. The spare-cell map
(rds_deep_spare_cells.txt among the views) lists every spare cell with its
master, place and group. A metal-only fix takes a spare cell's inputs off its
tie cells and routes to its output; a spare flop taken out of its chain must be
bypassed in the scan chain description too.

Views and read-back
-------------------

``make DESIGN=rds_deep views`` writes rds_deep's views into
build/rds_deep/views/, named rds_deep.gds, rds_deep.v, rds_deep.lef,
rds_deep.spef, rds_deep_SS_7500.lib (and TT, FF), rds_deep_func_SS_7500.sdc
(and each mode and corner), rds_deep_scan_chains.txt and
rds_deep_spare_cells.txt, and ``make DESIGN=rds_deep views-readback`` reads
them back as for rds. The read-back of run 31, release 3.3's layout, agrees
with the sign-off run of rds-deep on the same layout for the worst setup and
hold slack at every mode and corner.

=====  ======  ================  ===============  ===============  ==============
Mode   Corner  Setup, read-back  Setup, sign-off  Hold, read-back  Hold, sign-off
=====  ======  ================  ===============  ===============  ==============
func   SS      68.7 ps           68.7 ps          43.9 ps          43.9 ps
func   TT      148.8 ps          148.8 ps         27.6 ps          27.6 ps
func   FF      194.3 ps          194.3 ps         9.9 ps           9.9 ps
shift  SS      161.1 ps          161.1 ps         21.3 ps          21.3 ps
shift  TT      443.8 ps          443.8 ps         14.4 ps          14.4 ps
shift  FF      594.0 ps          594.0 ps         9.9 ps           9.9 ps
=====  ======  ================  ===============  ===============  ==============

At isp_tready, isp_tdata and mem_rdata, for setup and hold at SS, TT and FF,
rds_deep's models and block agree within 0.5 ps with the budgets counted from
the clock pin, isp_tready hold included, and the model is never more than
0.2 ps the more optimistic. The parent read-back routes all 762 signal pins and
finds every one of the 52 feed points on a strap of its rail.

Release 3.3
-----------

Release 3.3's rds_deep is a new layout of a netlist that holds the abort at
the deadline and the mended fetch engine and live FIFO. A parent that has
taken release 3.1 or 3.2 replaces the block's views and, in its own mask set,
every mask of the block. The outline, the pins with their sides, layers and
order, the macro places, the supply pins and the feed points are release
3.1's, so the parent's floorplan, its placement of the block and its supply
stay as they are. The spare-cell map lists the same 44 groups of 487 cells,
placed by the same stage on the same outline and macros, and the scan chain
description keeps its format, traced in the new layout. The clock insertion
is given under Clock insertion.

rds_deep keeps BUDGET bit 32 (AT_DEADLINE_ABORT) as in release 3.2. A job
started with the bit 1 is aborted at its deadline miss as an ABORT taken in
that cycle would abort it, and software that writes the bit 0 sees release
3.1's behaviour (Interface, sections Context registers and Abort). rds at both
grades ignores the bit. Both levels drop a read beat whose ID has no AR
transferred, and a cam reset raises no LIVE_ERROR of its own, as Interface
gives them in sections Fabric read port and Response stream.
