Run 23: mutants of rds_deep
===========================

The sign-off command's mutant and coverage checks ran at the release's terms, with the design
file's bench alone: ``signoff run signoff/rds_deep.toml --only lock,design,bench,coverage,mutants``,
and ``--seed 3`` for the second draw. The bars are 26 of 30 over all modules (85%) and 14 of 20
in control logic (70%).

=======================================  =======  ==============  ==============  ===============
RTL and bench                            Draw     All             Control         Coverage
=======================================  =======  ==============  ==============  ===============
1125878, first passing bench             default  27 of 30, pass  19 of 20, pass  99.0%, 95.3%
1125878                                  seed 3   21 of 30, fail  17 of 20, pass  n/r
631319d, error beats on every ID         default  27 of 30, pass  19 of 20, pass  n/r
631319d                                  seed 3   22 of 30, fail  18 of 20, pass  n/r
a1fb586, survivors' tests                default  30 of 30, pass  19 of 20, pass  n/r
a1fb586                                  seed 3   26 of 30, pass  19 of 20, pass  n/r
=======================================  =======  ==============  ==============  ===============

Coverage is lines and branches. The RTL changed between the first two rows (cd833c4 and the
fault cases' edits), which moved the seed-3 draw, so the survivors' numbers differ between them.
The design was never changed to remove a mutant. Every check added for a survivor has a copy of
the RTL with that mutant in ``tests/deep/``, run by ``make check-deep-bench-fault``, and each
copy fails its run.

Survivors at 631319d and what caught them
-----------------------------------------

===========  =================================================  ==========================================
Mutant       Change                                             Now caught by
===========  =================================================  ==========================================
default 1    carry node of context 1's deadline sum, bits 16    deadline: budgets with bits 16 to 31 set
             to 25, stuck at 0
default 7    equal flag of bits 20 to 29 in the deadline        deadline: four one-tile jobs with deadlines
             order of contexts 1 and 3, stuck at 1              across multiples of 2^10, 2^20 and 2^30
default 28   bit 10 of context 3's frame-below-base compare     ring_rules: frames 32 bytes below bases of
                                                                2^6 to 2^39 in every context
seed 3, 2    context 2's aborted flag cleared by any passing    commands: an aborted late job's flags kept
             ring check, another context's START included       across another context's START
seed 3, 7    context 0's end acknowledged with its miss         commands: every context misses and ends
                                                                while the response stream is held
seed 3, 18   FRAME_ADDR also written into context 1's budget    commands: registers written in reverse order
seed 3, 19   propagate node, bits 16 to 19, of context 3's      deadline: bits 20 to 31 set over a clear
             deadline sum                                       group at bits 16 to 19
seed 3, 108  context 3 never asks for DEADLINE_MISS             commands: every context misses
===========  =================================================  ==========================================

Survivors left at a1fb586
-------------------------

- Seed 3, 4: context 2's tile count is wrong only after one job has finished 768 tiles, which
  takes at least 941,000 cycles, more than the twelve runs together. Only a release-time bench
  with a longer run could catch it.
- Seed 3, 13: context 1's main clock gate held open. Proved invisible at the ports by
  ``make check-deep-survivors``, with a fault case that gives a counterexample: the only register
  that then loads while idle is read only during a job and is loaded again at START.
- Seed 3, 107 (control): the stitcher's t_valid left out of reset. Proved invisible by the same
  target, for resets of at least two clock edges, which the reset synchronizer gives in the
  functional mode.
- Seed 3, 29: ``row_bad`` in the fetch engine stuck at 0. Invisible by argument only, since a row
  has at most two bursts on consecutive IDs and bursts are released in ID order, so ``row_bad`` is 0
  whenever a row's first half is released. The command's prover left it undecided, and no proof
  of the fetch engine's invariants from reset was written.
- Seed 3, 12: the unpacker's ``high_to_low`` ignoring ``retire_high``. Invisible by argument only,
  since it changes the low word only while the low slot is empty, where it is written again before
  use.
- Default 95 (control): live0's ``settle_count`` restarting at 1, which raises ``core_clear`` one
  cycle early after a cam reset whose drain outlasts the reset. No run shows a difference, and no
  proof was attempted.

The bench still has twelve runs, and the workload's traffic and figures are unchanged line for
line. The twelve runs took 26.9 s together at a1fb586 on a loaded machine (23.3 s at 631319d).

Survivors decided after release 3.0's runs
------------------------------------------

Three of the survivors above were settled by proofs added after run 25, with the RTL unchanged.
``make check-deep-survivors`` proves each and ``make check-deep-survivors-fault`` finds the
counterexample of each fault case.

===========  ====================================  ============================================
Mutant       Outcome                               Proof and fault case
===========  ====================================  ============================================
seed 3, 29   invisible at the fetch engine's       k-induction at rds_deep's sizes from reset,
             ports                                 with descriptors, fabric and beat_ready free
                                                   (about 4 to 6 minutes); fault case at rds's
                                                   sizes also drops row_bad from the row-end
                                                   flag, counterexample at step 7
seed 3, 12   invisible at the unpacker's ports     k-induction from reset under the fetch
                                                   engine's row framing; fault case keeps the
                                                   moved word as a valid low slot
default 95   visible: core_clr and liveN_tready    the plan's rule of 4 core_clk cycles between
             one core_clk cycle early after a      the cleared read pointers and core_clr,
             cam reset whose drain outlasts it     proved on rds_live, with this mutant as the
                                                   fault case (counterexample at step 13)
===========  ====================================  ============================================

Mutant 29 is the copy in which ``row_bad`` loses its own term where a row's first half is
released. The other reading, ``row_bad`` dropped from the row-end flag, fails the bench's deep
run. The invariants behind the proof are that bursts are in flight in ID order and that a first
half is always followed by its second half on the next ID, in flight or still in the burst
register, so ``row_bad`` is 0 whenever a first half is released. The unpacker's proof assumes that
no beat with ``beat_first`` follows an accepted beat without ``beat_last``. The fetch engine's unit
test checks that framing on every beat, but no proof covers it.

Mutant 95 changes a port only within the interface's bound of 16 cam_clk cycles for
``liveN_tready``, so no bench written from the interface can refuse it. The sign-off mutant check
runs the bench alone and still counts it as a survivor. The sign-off mutant check was not run
again for these proofs.
