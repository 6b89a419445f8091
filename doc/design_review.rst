=================
RDS design review
=================

The plan was reviewed twice before design work, against the requirements.
Each review worked concrete cases through the plan step by step, not through
the RTL, and kept only faults that a failing case could show. The plan was
fixed after each review. Every fix is covered by a testbench run (named by its
``+test`` argument) or a check in the flow. The landed design was then read
for what its results did not show, and those findings close the table.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 7 40 9 30 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A RAW16 middle row spans 9 beats. With bursts of at most 8 beats every row took two, the 16 IDs held 8 rows (136 cycles of cover), and at 240 cycles of latency a tile took about 2,240 cycles.
     - high
     - One INCR burst a row of up to 16 beats, split only at 4 KB. Ring regions allocated by burst length, so 14 rows (238 cycles) are in flight.
     - workload, latency220
   * - DR-2
     - A cam reset alone mid-line took the write pointer from 173 to 0 in one step while the read pointer stayed at 150, so the core saw 362 words and sent stale ones. A core reset alone left liveN_tready high.
     - high
     - Each live FIFO is reset from both domains through a handshake. Either reset drops liveN_tready, a packet already started on the ISP port is finished, and neither side reads the other's pointer until both are out of reset. Minimum reset lengths stated.
     - reset_core, reset_cam, reset_both
   * - DR-3
     - isp_tready reached only a skid register, not the scheduler's pop, and its 380 ps inside budget left out setup, early derate and port skew.
     - high
     - The output register enables and the packet pop take isp_tready in the same cycle, all in the east strip. Budget 330 ps.
     - pop assertion in every run, sign-off timing at SS and FF
   * - DR-4
     - liveN_tlast and liveN_tuser had no storage, and a line of 255 words put the next line's first word in the same ISP beat as its last.
     - medium
     - Line-mark queue beside each macro pair. Widths a multiple of 8 pixels, an odd-word line padded and reported. isp_tuser bit 3 is tile end only.
     - live
   * - DR-5
     - With frame row 0 in the ring's last line, the step back from row 1 to row 0 gave RING_BASE - STRIDE, outside the ring.
     - medium
     - A backward step that passes RING_BASE adds RING_SIZE.
     - ring
   * - DR-6
     - Two contexts loaded at 1,500 and 1,000 cycles both overran during a long ISP stall. Wrapping counts granted the less overdue one, saturating counts tied.
     - medium
     - Absolute deadlines against a free-running time count, wrap-safe compare, one miss report per job.
     - deadline
   * - DR-7
     - A refused 4,000 x 3,000 job looked like a finished one, since the command port had no way to report.
     - medium
     - Response stream cmd_rsp_* with one word for each job end, refusal, deadline miss and status request.
     - commands, responses checked in every run
   * - DR-8
     - Widths had to be multiples of 128 and heights of 64, which refused 1,920 x 1,080 and the other common sizes.
     - medium
     - Width a multiple of 8 and at least 128, height even and at least 64. Last column and band overlap, last column fetches its own left halo.
     - frame1080, packing
   * - DR-9
     - Macros in a row faced pins to backs, and a 5 um channel left 1 um of rows for 130 to 190 um2 of registers and hold buffers.
     - medium
     - Facing pairs in R0 and MY with 10 um channels for register files and 8 um for the RAMs. Reorder macros as a 2 x 2 block.
     - floorplan check in CI (scripts/check_floorplan.tcl), hold at FF in sign-off
   * - DR-10
     - 65% of 1,250 ps is 812.5 ps. An SDC with 812 ps fails the sign-off budget check.
     - minor
     - Port delays derived from the percentages in the constraints.
     - sdc check of ``signoff run --early`` in CI

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 7 40 9 30 14

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - DR-11
     - A RAW16 frame 4,096 pixels wide with a stride of 8,192 bytes puts the column at x0 = 1,920 across 4 KB in every row. The tile needs 144 bursts, 16 IDs hold 8 rows, and at 180 cycles of latency it takes 1,620 cycles.
     - medium
     - Fixed in the specification. The throughput target is stated for strides that are an odd multiple of 256 bytes (with a ring of a multiple of 4 KB), where at most one row in 16 of a column crosses 4 KB. Other strides stay functionally correct.
     - ring, with a crossing column held to 1,300 cycles
   * - DR-12
     - With a 32-bit time count, a job started with a budget of 2^31 - 1 while another is overdue compares as earlier, so the order reverses.
     - medium
     - Fixed. 40-bit time count and deadlines against 32-bit budgets. Order holds for lateness up to 2^39 - 2^32 cycles (about 682 s).
     - deadline
   * - DR-13
     - After a core reset alone the camera is still mid-line, and the live stream resumed with the rest of that line and no line or frame framing.
     - high
     - Fixed. After either reset the live ingress discards words until a frame start.
     - reset_core, reset_cam
   * - DR-14
     - A read with a nonzero mem_rresp was sent to the ISP as good pixels and never reported.
     - high
     - Fixed. The error is carried to the context, the tile is still sent complete, and the error is reported in the JOB_END flags and by cmd_irq.
     - commands
   * - DR-15
     - An ABORT in mid-tile had no defined result on the ISP port.
     - medium
     - Fixed. The abort takes effect at the end of the current tile, whose rows are fetched and sent with tile end. JOB_END is marked aborted after every issued row has left, and a new START is refused with BUSY until then.
     - commands

Landed design
=============

The design signed off in run 06 was read again for what its results and
pictures did not show. Each finding has a case, and the covering check now
runs in the sign-off target or in CI.

.. list-table::
   :header-rows: 1
   :widths: 7 40 9 30 14

   * - ID
     - Case
     - Severity
     - Outcome
     - Covered by
   * - DR-16
     - The README picture showed the routing so densely that the macros, the units and the power grid could not be seen, and only the two stitch buffers were named.
     - minor
     - Fixed. The README picture is drawn as a floorplan: macros outlined and named, standard cells coloured by unit, pins grouped by side, the M7 grid faint. Registers and macros take the unit of their names, and every other cell the unit of the nearest of them over signal nets. A routed picture of each closing run stays in the run records.
     - ``make doc-picture``, which prints the count of cells left without a unit
   * - DR-17
     - Two mutants survived run 06: bit 159 of the unpacker's shift_bytes stuck at 0, and the test enable of context 0's clock gate inverted.
     - medium
     - No test at the ports can tell either apart, and each is proved. The walker offers RAW16 rows only on 8-byte starts, so the bit is never selected, and the unpacker with the bit stuck gives the same ports under that rule. With scan_en low the inverted enable only keeps the gate open, and rds_context gives the same ports. In shift the inverted enable stops context 0's flops, and a netlist with that pin inverted is refused on chains 0 to 4. Both survivors stay listed with these reasons. In 2.0 the unpacker keeps only bits 0 to 143, so the first survivor and its proof are gone.
     - ``check-formal`` (k-induction proofs, each with a fault case that must fail), ``check-scan-fault-gate``
   * - DR-18
     - 18,506 of 45,656 timed endpoints fall under an exception, and no document said where they come from.
     - medium
     - Explained. The plan's timing section lists each exception by mode with its endpoints and reason. Most are the shift-mode resets. No bound is looser than its reason needs, and no path between two registers of one clock is under an exception in functional mode.
     - ``make exception-report`` and its fault case, sign-off exceptions check
   * - DR-19
     - The static drop was 2.70 % (VDD) and 2.71 % (VSS) against 3 %, worst at the upper reorder macros, whose own supply terminals are fed by two M5 straps a rail.
     - medium
     - Fixed. The reorder macros have their own M5 grid at half the pitch (2.16 um), which takes the M5 share from 8.8 % to 9.7 % of the 10 % cap. The drop is 2.46 % and 2.47 % in run 10. The worst VDD node moved to the north end of the reorder channel, which already holds two core strap pairs, so no strap was added there.
     - sign-off ir check, grid share check
   * - DR-20
     - The pending list read the locked cells limit, a ceiling on the synthesized count set at twice the estimate, as a miss against the specification's size.
     - minor
     - Fixed. The row is removed, and the README's table holds the placed count against about 50,000.
     - sign-off size check, README table
   * - DR-21
     - The read-back of the hand-off views found the timing models up to 206 ps optimistic at isp_tdata, because the models were written before the extracted parasitics reached the timer.
     - high
     - Fixed. Each corner's SPEF is read back before its model is written, and the models then agree with the block within 1 ps at isp_tready, isp_tdata and mem_rdata.
     - ``make views-readback``
   * - DR-22
     - Run 08 met hold at FF by 2.9 ps in functional mode, on the fabric read inputs. With both corners loaded the flow took the port budgets' reference pin and its latency from a mix of the corners and read those inputs 13 ps better than sign-off.
     - medium
     - Fixed. An ECO round a mode repairs hold with the fast corner alone, to a 12 ps margin and within half the slow corner's slew limit, and a last round with both corners checks slew and load. Hold at FF is 18.2 ps in both modes in run 10.
     - sign-off slack check at FF

ECO 1.1
=======

A reading of release 1.0's interface found that START accepts jobs whose fabric
reads leave the ring. The change was reviewed once as a plan, against the same
requirements, before the RTL and bench patches were written. Its rows follow
the defect itself.

.. list-table::
   :header-rows: 1
   :widths: 7 40 9 30 14

   * - ID
     - Case
     - Severity
     - Fix
     - Covered by
   * - Defect
     - RING_BASE 0, STRIDE 256, RING_SIZE 16,384, FRAME_ADDR 32, a 128 x 64 RAW16 frame passes every rule that 1.0 checks and every rule that its interface lists as unchecked. Frame row 63, at offset 16,160, is read as 8 beats up to byte 16,415, 32 bytes past the ring end. The three unchecked rules, when broken, read past the end too or wrap at 2^40.
     - high
     - START refuses with RING when RING_BASE + RING_SIZE passes 2^40, RING_SIZE is not a multiple of STRIDE or is less than height x STRIDE, or r + line bytes passes STRIDE. The plan's Ring rules at START derives why every read then lies in the ring.
     - ring_rules, the AR-in-ring assertion in every run, ``make check-ring-fault`` (the assertion fails an RTL copy without the ring refusals on this case)
   * - DR-E1
     - RING_BASE 0, STRIDE 512, RING_SIZE 32,768, FRAME_ADDR 32, 128 x 64 RAW16: every line ends inside the ring and 1.0 reads it correctly, but the planned rule "FRAME_ADDR - RING_BASE a multiple of STRIDE" refused it.
     - high
     - Refuse only when r + line bytes passes STRIDE, r being the remainder that the division gives.
     - ring_rules: r = 0, r > 0 fitting in RAW10, RAW12 and RAW16 with the rows read and checked, r + line bytes = STRIDE accepted and lines 2 to 32 bytes longer refused
   * - DR-E2
     - START then STATUS to another context: the STATUS waited about 43 cycles against the interface's bound of 16, and a START refused for FORMAT waited as long for nothing.
     - medium
     - Refusals that need no division, the 2^40 test included, answer with 1.0's timing, and the division runs only when they pass. The interface and the integration notes give 86 cycles for an accepted START and 87 for one refused by the ring checks, and cmd_tready low for at most 86 cycles, or 16 with no START waiting.
     - ring_rules, which measures every kind of START against the interface's figures and fails on any other cmd_tready stall over 16 cycles
   * - DR-E3
     - 300 cells a context and 36 cycles could not both hold: two parallel dividers need about 114 flops and 73 adder bits, about 600 cells, and one shared subtractor about 380 cells and 71 cycles.
     - low
     - One divider serves every context, since the decoder holds one START at a time. The trial synthesis of the patched RTL sets the ECO's cell targets: 2,000 cells for the changed cones and 1,716 old cells that feed only them, with ceilings of twice these.
     - sign-off goals cells_added and cells_removed
   * - DR-E4
     - STRIDE and RING_SIZE launch the walker paths, +50.5 ps in run 10, and the divider's operand loads could take part of that.
     - caution
     - The layout buffers every new load on the registers' outputs and on the inverters and buffers behind them, each buffer beside its driver. The walker paths keep +62.4 ps in run 11.
     - sign-off slack at SS, the walker paths before and after in the run record

The landed ECO was read for what its results did not show. Its mutant draw left
one new survivor, bit 2 of the checker's phase stuck at 0 in the decode that
holds the ring base's selection. That decode then differs only for a phase code
that never occurs, and ``make check-formal`` proves by k-induction that the
checker's outputs stay equal, with a fault case (the selection kept stale into
the next check) that must give a counterexample on pass. An ABORT offered
during the check would set the context's aborting flag, which the accepted
START then clears, but the decoder takes no command until the START is
answered, so it cannot arrive then. The new flops lengthen three scan chains,
the longest to 1,366 flops, and the clock skew at SS grew from 19.1 to about 33
ps because the new flops hang on leaf nets of the 1.0 tree, as the run record
states.

Release 2.0
===========

Release 2.0 implements 1.1's function at 937.5 MHz in the same slot, and one
layout is signed off in both grades. The plan's section on the grade was
reviewed once before the RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 7 40 9 30 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-G1
     - The first 2.0 landing folds the ECO's patches into rtl/, tb/ and model/, while the limits still held 1.0's bench and model, so the lock check failed on every changed file, and 1.0's bench fails every run on 1.1's function (cmd_tready low for 86 cycles, the job's start 79 cycles later).
     - high
     - The locked bench and model are 1.1's, with the pending row ``*``, beside the 937.5 MHz limits. rtl/ is not locked.
     - ``signoff run --only lock,design,bench`` on both configurations at the first 2.0 commit, 2a08b72
   * - DR-G2
     - The bench's fabric latencies are cycles in locked files (100 to 180, and 220), so the grade's latencies in ns cannot be set there, and the plan's cover of 238 cycles (300 ns) was too high.
     - high
     - The tile target stays in cycles on the locked runs. The fetch engine's unit test measures the rate at 117, 211, 223 and 258 cycles at 937.5 MHz, and the integration notes give each grade's cover in ns and what lies outside it.
     - ``make check-fetch-rate``, the run record of release 2.0
   * - DR-G3
     - The worst walker paths end at backward_wrap, which is ring_size - stride formed once at set-up, 32 logic cells deep, not the per-line wrap choice. The 42 to 51 ps of launch lateness is skew before pessimism removal on one gated branch, so the tree gives 10 to 20 ps at most.
     - high
     - The job's sums are registered from the job registers, which hold still while the context is idle and the ring check runs, backward steps add complements so that backward_wrap is gone, the step direction is registered a row ahead, and the sums are parallel-prefix adders that synthesis maps for speed.
     - run 13 (1.1's layout at 1,066.6 ps), then the same endpoints on the 2.0 layout with no clock credit
   * - DR-G4
     - With a 33-bit compare, context 0 overdue by 2^32 cycles (4.6 s during an ISP stall) loses its place to context 1 loaded with a budget of 1,000, and no bench run reaches 2^32 cycles.
     - medium
     - The full 40-bit wrap-safe compare in four registered parts over two cycles (rds_deadline_order). A context offers a row only four cycles after its deadline was written, so no grant rests on an order that a load has changed.
     - ``check-formal``: the order proof over 40 bits with the overdue case, the hold proof, and fault cases with a 33-bit compare and with offers one cycle after a load; the bench's deadline run
   * - DR-G5
     - Rewriting the walker, the deadline compare and the unpacker redraws the mutants there, 1.1 passed at 27 of 30 against a bar of 26, and the seed-3 draw's survivors lie in that logic.
     - medium
     - Bench additions go into new files beside the locked bench, in a bench top of its own (rds_bench), since the sign-off command refuses a bind even into the bench top. Survivors that no port can show are proved.
     - the mutant check on the 2.0 RTL with the default draw and with seed 3


The landed 2.0 design was read for what its results did not show. The fetch
engine's unit test measured a cover of 235 cycles where the review had worked out
223 from 1.0's figures, so the integration notes give the measured covers (294
ns and 251 ns) and still place 275 ns outside the 7500 grade's. The sign-off
command refuses a bind even into the bench top, so the reset checker stands
beside the released bench in a bench top of its own, and ``make test``, which
builds the locked bench's top, leaves it out. The IR drop at 937.5 MHz is 2.92%
on VDD against the 3% limit, the block's thinnest margin. Of the mutants that
survive, a dropped propagate term in the adder of context 0's first_byte and
x0[15] in the seed-3 draw need column starts and frame widths that no run of the
locked bench reaches, and all twelve runs are taken.

Release 2.1
===========

Release 2.1 implements 2.0's function in 2.0's slot with the clocks gated where
they do no work, so that the 7500 grade stays within the 6400 part's power. The
plan's section on power was reviewed once before the RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 7 40 9 30 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-P1
     - Gate enables named after events miss their edges. A reorder read gate on release_go opens at the edge that moves release_end, where no read happens, and the nine reads of a RAW16 middle row return the previous word. A write gate on mem_rvalid loses the last beat of a burst that no other follows, because write_go takes the registered beat a cycle later. A live write gate on word_kept misses the zero pad of a 255-word line, and the ISP gets four stale pixels where the interface promises zeros.
     - high
     - Each macro clock pin's gate is enabled by that pin's own access net: write_go and read_go for the reorder ring, buffer_write (which includes the pad) and read_issue for the live macros, buffer_enable for the stitch RAMs.
     - the gate proofs of ``make check-formal`` with these three enables as fault cases. The locked bench's workload and packing runs also fail the first two, but all twelve runs pass with the live write gate on word_kept, so only the proof's fault case covers the pad
   * - DR-P2
     - With the enable equal to the access net, a property that every access finds its gate open holds by construction, and it says nothing of the register gates.
     - medium
     - Each unit that gains a gate is proved equal at its ports, cycle for cycle and with the macro models in, to itself with every gate held open, as the context gate proof does.
     - ``make check-formal``, in CI and in ``make signoff``
   * - DR-P3
     - 2.0 caught 26 of 30 mutants in the default draw against a bar of 26, an extra bench does not count at a release and the released bench's twelve runs are all taken, so one new mutant that the bench cannot see fails the release.
     - high
     - Gate enables are the access nets, so that their mutants add or lose accesses that the bench sees. The mutant check runs at the release's terms on the first gated RTL and at the freeze. Survivors that no port shows are proved so, and a checker that the design file's bench carries sees what only an idle output shows.
     - the mutant runs on the first gated commit and at the freeze, ``make check-survivors``, ``make check-bench-checkers-fault``
   * - DR-P4
     - With gated macros the whole run's idle stretches lower the average current, so a drop target on the whole run could be met by idle time while the sustained tiling drop, which a parent adds to its own, is never shown.
     - medium
     - The drop is reported over the whole run and over the workload's busiest window, for 2.0 first and then for 2.1, and the 2.6% holds in the busiest window.
     - run 17 and the release run's window configurations
   * - DR-P5
     - The kit's macro views charge 1.345 pJ on every clock edge whatever the enables do, and sign-off adds the specification's macro power on top, so nearly all of the 7.5 mW to recover could come from that charge alone.
     - medium
     - power_mw stays the target's measure, every power and drop figure carries the macro clock-pin share and is marked as an estimate, and a separate target holds the standard-cell power at 937.5 MHz to 2.0's 800 MHz figure (13.9 mW).
     - ``make power-breakdown`` in each power run record

The landed 2.1 design was read for what its results did not show. The locked
bench passes with the live write gate on word_kept, so only the live gate
proof's fault case sees a lost zero pad. The first gated RTL held each queue
and table entry in an unpacked array written on a gate of its own, which
Yosys reads as a memory with a write clock for each entry: the sign-off
command's RTL check could not map it and its mutant analysis proved nothing
equivalent, until the arrays were packed. The response queue's entries reset
to 0 and show on cmd_rsp_tdata while no response is offered, which no output
check of the locked bench looks at, so a checker beside it holds idle response
data to 0 or a word already offered, as the interface now states. A macro read
enable held high behind its gate changes no port and is proved so, but the
sign-off command still counts it as a survivor. The fetch engine's ID, row and
AR entry gates open on register terms that contain their load conditions,
since the exact enables reached the gates late, so those entries still clock
while a burst waits.

Release 3.0
===========

Release 3.0 adds rds_deep, a level beside rds with a reorder ring of 256 beats
in two banks, 32 burst IDs, its own outline and spare cells, for a 7500 part
whose fabric's read latency reaches 400 ns. The plan's section rds_deep was
reviewed once before the RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 7 40 9 30 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-D1
     - At 375 cycles of latency about 200 of the 256 slots are in flight. A 9-beat burst allocated at slot 124 takes slots 124 to 132. With its bank taken from the region, beats 5 to 9 land in bank 0 rows 0 to 4, over slots 0 to 4 that are still waiting to be read, and slots 128 to 132 are read stale. If regions never wrap instead, a burst at slot 250 skips six slots that the read side still reads or never hands back, ring_free loses up to 8 slots a lap until allocation stops, and at rds's parameters 2.1's allocation moves, so the proof against 2.1 fails.
     - high
     - Regions stay contiguous modulo the ring size, as in rds, and may cross slots 127/128 and 255/0. The bank of every write and every read is bit 7 of that beat's own slot, and the bank gates' enables carry that bit.
     - rds_deep's bench runs with bursts across both bank boundaries (``make test-deep``, ``check-deep-bench-fault``), the scaled ring model (``make model-deep``, ``model-deep-fault``), the fetch engine's unit test and its bank fault case (``check-fetch-rate-deep``, ``check-fetch-rate-deep-fault``), the proof against 2.1 at rds's parameters (``check-equiv-2.1``, ``check-equiv-2.1-fault``). Runs 21, 22 and 24
   * - DR-D2
     - The 2.1 gate proofs compare a unit with itself with every gate held open, which holds only while the hold multiplexers keep each value. Without them, row_desc in the held-open copy loads the next descriptor in every cycle, and a waiting row B's address is overwritten by row C's. The proof then fails on a correct design and no longer tells the fault cases apart, and rds's proofs fail too, since the units are shared.
     - high
     - The hold multiplexers stay in this release. Removing them is a later area change for both levels, proved against a reference that keeps the load conditions as multiplexers with scan_en at 0.
     - the gate proofs of ``make check-formal`` rerun on rds and on rds_deep's fetch engine, with 2.1's fault cases and a bank fault case whose bank 1 write gates open on bank 0's writes. Runs 21 and 24
   * - DR-D3
     - About 35 spare groups give about 70 flops with every input tied, the clock included. Unclocked registers fail CI's flow on unconstrained endpoints, and flops outside every chain break full scan.
     - high
     - The spare flops are SDFHx1 with D tied, clocked by core_clk through one spare clock gate that opens only in shift, and they are stitched into chains 0 to 7. The gate's functional enable comes from a flop whose data input is tied high, so it is low from the first clock edge on. An enable tied low by a tie cell made the sign-off timer take the gate as shut in shift too, which left the spare flops unclocked.
     - the flow's unconstrained-endpoint check, the scan shift through every chain with the spare flops in it (``check-scan`` on rds_deep's placed netlist), the spare-cell map among the views (``make spare-map``). Runs 22 and 24
   * - DR-D4
     - A copy of the 937.5 MHz limits keeps rds's die goal of at most 23,300 um2, the slot of 1.x. The 14 macros take 6,180 um2 and 2.1's synthesized cells about 6,850 um2, 59% start utilization in that core against 52 +/- 2%, so either the die goal or the floorplan check fails.
     - high
     - rds-deep's limits leave the die goal out. rds_deep's own die goal, from its first synthesis at 52%, joins its configuration at its RTL freeze.
     - ``signoff validate`` on the limits, the floorplan check (``check-floorplan-deep``) on the first placed layout. Runs 21 and 22
   * - DR-D5
     - 2.1's 34.8 mW and the 6.0 mW of fixed power of the four added register files make 40.8 mW. The planned total of 41.0 mW left 0.2 mW for growth while the cell goal allowed 0.8 mW more, and the added macros' view power was left out.
     - medium
     - The plan states the terms (2.1 has 18.0 mW of fixed macro power, 8.6 of macro views and 8.2 of cells, and rds_deep adds 6.0 fixed and about 0.6 of views). The cells are held to 8.6 mW and the total to 41.8 mW, with exact enables on the fetch engine's entries where timing allows.
     - the power breakdown (``make power-breakdown``) of rds_deep's whole workload run and its busiest window, in the release's run record. Run 24

Two risks without a failing case are taken up in the plan. rds's locked bench
takes 46 s, so rds_deep's new bench is held to 40 s. The M5 share may pass 10%
with straps over eight reorder macros, so the grid's shares are checked on
rds_deep's first grid.

Release 3.1
===========

Release 3.1 recovers standard-cell area on both levels by removing the hold
multiplexers under exact clock gates, with the same function, ports, clock
gates and slot. The plan's sections Test and clock gating and Area were
reviewed once before the RTL changed. Removing the multiplexers was found safe
in the functional mode, in shift and in capture, since every gated flop is a
scan flop and an exact gate opens with scan_en at 0 only when its registers
load.

.. list-table::
   :header-rows: 1
   :widths: 7 40 9 30 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-A1
     - With the multiplexer in place, a mutant that widens an exact gate's enable changes no output, and the sign-off check replaces it. Without it, the same mutant (the pixel gate held open while the stitcher stalls) overwrites pix_data, and only a locked run that stalls at that point catches it, so one new survivor fails the mutant check, which both levels pass only at the bar in one draw.
     - high
     - The mutant check runs at the release's terms, both draws at both levels, on the changed RTL. A new survivor gets a better test in new bench files beside the locked ones, and the design is never changed to remove one.
     - sign-off's mutant check on rds-7500 and rds-deep in both draws (run 26) and in each configuration's release run
   * - DR-A2
     - The 2.1 gate proofs hold every gate of a unit open and assert every register equal, which holds only while the hold arm keeps the value. With r_data's multiplexer gone and the ID entries' kept, the fetch engine's proof fails at its first step on a correct design. An invariant that the enable implies the load fails in reset, where the stitcher's entry gates open on ``!rst_n``.
     - high
     - Each changed unit is proved against a copy of its release 3.0 RTL kept among the tests, on its ports and every register, cycle for cycle from any shared state, with only the gates of groups that keep their multiplexers held open. The proof compares whole next states, so the reset term needs no invariant. Each proof has a fault case that widens one exact enable by one term.
     - ``make check-formal``, whose proofs of the seven changed units against release 3.0 run at rds's and rds_deep's parameters in CI's proof lane, each with its fault case
   * - DR-A3
     - rds-deep's run 25 gave 41.231 mW in total and 8.205 mW in the cells, so goals of 41.2 and 8.2 mW fail on an unchanged layout. Hold buffers on nets that toggle every beat (mem_rdata into r_data, pixel data into the stitch entries) can cost more than the multiplexers save.
     - medium
     - Each power goal is the release's own figure rounded up to 0.01 mW. The power in front of each register group is estimated after hold repair at the clock tree stage, and a group whose hold buffers cost more than its multiplexer saved keeps it.
     - the estimate at the clock tree stage of rds against 2.1 (run 26), the power goals and breakdowns of each configuration's run
   * - DR-A4
     - rds_deep's core is 26,116 um2 at 52.4% start utilization, so 627 um2 recovered takes it below 50%.
     - medium
     - Both levels are synthesized with every exact multiplexer removed before the RTL lands. If rds_deep falls below 50%, its outline is derived again at 52%, with the floorplan, feed points, spare-cell grid and pin and macro table that follow from it.
     - the trial synthesis in run 26 (49.7% in 3.0's core), the floorplan check (``check-floorplan-deep``) and the pin and macro table check on rds_deep's placed and final layouts
   * - DR-A5
     - About 4,600 of rds's 9,612 gated flops sit under exact gates, and about 3,300 of those keep a synchronous reset term, so removing the multiplexers alone may save less than the 263 um2 needed.
     - medium
     - The trial synthesis sets the budget, and rds takes rds_deep's exact entry enables where its timing allows. Synthesis recovery covers any rest.
     - the area report of the trial synthesis in run 26 (578 um2 recovered at rds) and the floorplan check of rds

Release 3.2
===========

Release 3.2 adds an abort at the deadline to rds_deep as a metal-only ECO on
release 3.1's routed layout, built from its spare cells. The plan's section on
the ECO was reviewed once before the patches were written. The logic was found
small enough for the spare cells, and the context's control gate already open
while a job runs.

.. list-table::
   :header-rows: 1
   :widths: 7 40 9 30 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-M1
     - The frozen check took as its start release 3.1's database as ``make signoff`` rebuilds it, and no committed file held the released layout. After a change of tool or script since 3.1 the rebuild places cells and spare groups elsewhere, the ECO is mapped onto that rebuild and the frozen check passes, while the new M1 to M4 masks no longer fit 3.1's base masks.
     - high
     - A committed digest of the released layout, with a checksum of each GDS layer and of the placed cell list, is generated once by a committed script from a clean rebuild of b9dca74 whose sign-off figures equal run 27's. The ECO's first stage compares the rebuilt start with it and stops on any difference.
     - the digest comparison in ``make signoff``, with its fault case that moves one cell in a copy of the start
   * - DR-M2
     - A taken spare flop joins a leaf net of ``u_job_gate`` whose 3.1 wires run partly above M4. Routing that net again rebuilds it on M2 to M4 and drops its M5, M6 and V4 shapes, or adds new ones there where the upper layers are open, and the frozen layers check fails either way. The spare gate's clock net, which loses a sink, and bit 32 of the write data, which runs from the decoder to every context, behave the same.
     - high
     - Every 3.1 wire is held as special wiring, those of the changed nets included. Only the new connections are routed, as stubs on M1 to M4 from an existing shape of the net at or below M4, and a connection that goes away is cut below V4. The length, spacing and slew of each new clock stub are reported, and its slew is held to the clock limit.
     - sign-off's frozen check with layers V0, V4, M5, V5, M6, V6 and M7, the clock-slew report of the ECO's layout
   * - DR-M3
     - Context 0 ran a 1920 x 1080 job (255 tiles) whose budget ended after three bands (45 tiles). Context 1's result then depended on its size. With N tiles and a deadline of T + 2NT, T being the tile time, its margin is (N - 254) T with the bit 0 and (N - 45) T with the bit 1, so a second full-HD job meets its deadline with the bit 0 and a 640 x 480 job misses with the bit 1, and one figure cannot be negative in one run and at least 0 in the other.
     - high
     - The plan fixes the case. Context 0 runs 1024 x 512 RAW16 with a budget of 9,800 cycles, and context 1 starts one tile later with 512 x 512 RAW16 and 78,400 cycles, for about -38,000 cycles of margin with the bit 0 and +29,000 with the bit 1. The two runs print overload_margin_kept_cycles and overload_margin_aborted_cycles, with goals below 0 and at least 0.
     - the two overload runs of the ECO's bench and their goals in ``rds-deep-eco2``
   * - DR-M4
     - The targets gave the counts of cells added, removed and moved and an unchanged V0 to the frozen check. The [frozen] table kept no placement, which is what gives those counts, and V0 was neither among the kept layers nor clearly among the base layers.
     - medium
     - The [frozen] table keeps the placement with an empty except list, and V0 joins the kept layers.
     - sign-off's frozen check and its figures in the ECO's run record

Release 3.3
===========

Release 3.3 mends three faults of the landed release 3.2, each shown by a
failing case, and lays both levels out again, rds_deep with the abort at the
deadline synthesized from its patched sources.

.. list-table::
   :header-rows: 1
   :widths: 7 40 9 30 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-R1
     - One context runs a RAW16 job of 128 x 64 pixels, each burst's last beat returns 40 cycles after its AR. The AR with ID 0 transfers at edge 153, a beat with mem_rid 1 and mem_rlast 1 arrives at edge 154, and the AR with ID 1 transfers at edge 155. The fetch engine loaded an ID's remaining count at allocation, when the burst entered the AR queue, so the beat was written as burst 1's first beat, row 1 of the tile left with its pixels in beat 0, and the burst's own five beats filled the four places left. The same held for a beat that arrives while its AR waits on mem_arready.
     - high
     - A flag for each read ID, set on the edge after its AR transfers and cleared at allocation, gates the ID table's write at the wide and the exact gates, so such a beat is dropped (Interface, Fabric read port).
     - ``make check-fetch-stray`` at both levels' sizes, with its fault case
   * - DR-R2
     - A live stream sends a 3-word line with frame start, a 32-word line, then nothing, and cam_rst_n is asserted for 8 cam_clk cycles. Each cam-side register took the asynchronously asserted reset on an edge of its own, so the error toggle could clear one cam_clk edge before cam_run. The core side's view of the toggle lagged its view of cam_up by two core_clk cycles, which one cam_clk cycle of skew and a cycle of synchronizer uncertainty use up, and a second LIVE_ERROR left on the edge at which the read side leaves RUN, at 20 of 25 core clock phases at 937.5 MHz and 9 of 25 at 800 MHz.
     - medium
     - The live write side's pointers, their Gray copies and the error toggle clear on the cam_clk edge after cam_run falls and never on the reset itself, so every change that a cam reset makes leaves the cam side one cam_clk cycle after cam_up (Plan, Live FIFO handshake).
     - ``make check-live-reset`` at both grades, with its fault case
   * - DR-R3
     - ECO 3.2's stub routing and its final rule check read the cell LEFs afresh, without the M2 and V1 shapes that the route stage adds for FAx1, XOR2x1 and a few more, and placed new V1 cuts and stubs onto spare groups that hold XOR2x1. The router's check of the whole layout cannot see a V1.S.2 fault there, and the sign-off's DRC ran on 55 of the 273 windows, with 8 of the 33 taken cells in none of them.
     - medium
     - Every stage that routes or checks a layout read from the LEFs adds the same obstructions through one procedure (flow/cell_obstructions.tcl). The new layouts carry no ECO wiring. Release 3.2's ECO wiring outside the drawn windows stays unchecked by the deck (README, open items).
     - the route stage and the parent read-back of both levels, sign-off's DRC of the new layouts
