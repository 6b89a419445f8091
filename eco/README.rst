ECO 1.1: ring rules at START
============================

Release 1.0 lets START accept a job whose lines pass the end of its ring. The walker wraps a line
address only when the line's start reaches RING_BASE + RING_SIZE, so a line that starts inside the
ring and ends past it is read past the end. With RING_BASE 0, STRIDE 256, RING_SIZE 16,384 and
FRAME_ADDR 32, a 128 x 64 RAW16 frame passes every rule that 1.0 checks, and its row 63 is read up
to byte 16,415. In 1.1 START refuses with RING when RING_BASE + RING_SIZE passes 2^40, when
RING_SIZE is not a multiple of STRIDE or is less than height x STRIDE, or when the line does not
fit in its STRIDE behind the frame's offset in the ring. The interface and the plan give the rules
and why they suffice.

rtl/, tb/ and model/ stay as released. The changes are patches that apply, in name order, to a
copy of the three folders in build/eco1/src:

==============  ============================================================================
Patch           Changes
==============  ============================================================================
model.patch     The reference model refuses START by the four ring rules. Its burst split
                counts in 41 bits, since 40 wrapped for a row in the last 4 KB below 2^40,
                which only the new boundary cases reach.
rtl.patch       The 2^40 test joins the RING refusals that need no division. A START that
                passes them waits in a new context state for rds_ring_check, one restoring
                divider shared by the contexts, which divides RING_SIZE and the frame offset
                by STRIDE.
tb.patch        +test=ring_rules for the new rules, their boundaries, header offsets,
                commands and core resets during a check and the command timing, and a check
                of every AR burst against its ring in every run.
==============  ============================================================================

The 1.0 bench cases run on the patched RTL with four changes, each forced by 1.1's interface
or found by its new timing. cmd_tready may stay low for 86 cycles while a START waits for the
ring checks, where 1.0 allowed 16. A job starts, and takes its deadline, 79 cycles after its
START word, where 1.0 counted 0. The commands case that started a 66-row frame on a 64-line
ring, which the new rules refuse, now gives the ring 66 lines. The bench's core reset could
fall exactly on a core_clk edge, which the later start times made happen in reset_both, so the
reset edge is now 1 ps later.

eco/design.json names the patched sources for the bench and the sign-off configuration
signoff/rds_eco1.toml.

The layout is an ECO on the routed 1.0 database. ``make eco-final`` synthesizes the patched RTL
with the project's synthesis script, finds the registers, macro pins, clock gate enables and
outputs whose fan-in changed, copies their new cones into 1.0's final database, places the new
cells among the locked 1.0 cells, stitches the new flops into the scan chains of their clock,
routes the touched nets again, and runs 1.0's repair rounds, fill and GDS into build/eco1/rds.
