Run 19: mutants of the gated RTL
================================

The sign-off command's mutant check ran at the release's terms, with the design file's bench
alone and no extra bench, on the first gated RTL and again at the RTL freeze, each with the
default draw and with seed 3: ``signoff run signoff/rds_7500.toml --only mutants,coverage``
(coverage on the first two RTL states only), ``--seed 3`` for the second draw. The bars are
26 of 30 over all modules and 14 of 20 in control logic.

=======================================  =======  ==============  ==============  ========
RTL                                      Draw     All             Control         Coverage
=======================================  =======  ==============  ==============  ========
b352af9, macro gates only                default  26 of 30, pass  19 of 20, pass  pass
b352af9                                  seed 3   27 of 30, pass  19 of 20, pass  pass
0005bb6, register gates as first landed  default  22 of 30, fail  15 of 20, pass  pass
0005bb6                                  seed 3   25 of 30, fail  17 of 20, pass  pass
dc88c92, arrays packed                   default  25 of 30, fail  19 of 20, pass  n/r
630c77a, response checker (freeze RTL)   default  26 of 30, pass  19 of 20, pass  n/r
630c77a                                  seed 3   26 of 30, pass  18 of 20, pass  n/r
=======================================  =======  ==============  ==============  ========

The RTL has not changed since dc88c92; 630c77a adds the response checker to the design file's
bench. The freeze's coverage is the release run's.

At 0005bb6 the queues, tables and skid entries were unpacked arrays with a gate for each
entry, which the command's equivalence prover could not model (``$mem_v2``), so it proved no
survivor equivalent, and four mutants that it proves equivalent and redraws at dc88c92 counted
as survivors there.
At dc88c92 one new survivor remained that the bench could see at a port: a response queue entry
that resets to another word shows on cmd_rsp_tdata while no response is offered, once the read
pointer reaches it. The locked bench does not look at idle response data, so a checker in the
design file's bench (tests/bench/rds_response_outputs.sv, beside the released bench top) now
holds it to 0 or a word already offered, and catches that mutant.

Survivors at the freeze, default draw::

    survivor 3 (all): rtl/rds_deadline_order.sv:42: u_context[2].u_context.deadline[39] stuck at 0
    survivor 7 (all): rtl/rds_ring_check.sv:145: u_ring_check.phase[2] stuck at 0
    survivor 12 (all): rtl/rds_regfile_128x64.sv:12: u_live1.u_buffer[0].read stuck at 1 at pin ren_in
    survivor 28 (all): rtl/rds_pkg.sv:94: 'group_propagate[i] & group_propagate[lower]' stuck at 0, u_context[0].u_context.first_byte
    survivor 94 (control): rtl/rds_context.sv:614: the case match for 'S_SETUP: begin' inverted, u_context[3].u_context.at_first_column

Seed 3::

    survivor 13 (all): rtl/rds_sync.sv:14: u_live0.u_sync_error.meta inverted
    survivor 22 (all): rtl/rds_fetch.sv:360: '!rst_n' stuck at 0, in the logic of u_fetch.g_id[5].u_id_gate.enable
    survivor 29 (all): rtl/rds_context.sv:193: bit 11 of a constant inverted, u_context[3].u_context.line_bytes
    survivor 32 (all): rtl/rds_context.sv:332: u_context[0].u_context.x0[15] stuck at 0
    survivor 98 (control): rtl/rds_context.sv:680: 'row == 7'(TILE_ROWS - 1)' inverted, u_context[3].u_context.at_first_column
    survivor 103 (control): rtl/rds_context.sv:646: the case match for 'S_COLUMN: begin' inverted, u_context[2].u_context.col_bytes

``make check-survivors`` (tests/survivors) proves that four of them change no port: context 3's
at_first_column with the S_SETUP match inverted, live0's error synchronizer with its first stage
inverted (the read side cannot read until four cycles after the wrong value has passed), and
live1's even-word macro with its read pin held high (its read gate opens only for a read). The
order proof covers deadline bit 39 at full width, and the ring checker's phase bit 2 and
line_bytes bit 11 are proved invisible by ``make check-formal``. The walker unit test catches
x0[15] (a frame of 33,024 pixels) and the col_bytes survivor (RAW10 widths of 80 or 104 modulo
128), which no locked run reaches. The first_byte term shows only at column starts that no
locked run reaches. Seed 3's two new survivors were analysed afterwards. Survivor 98 (the last-row match inverted
in context 3's at_first_column update) writes the same flag, since the flag's sources hold still
through a tile and it is read only when the context leaves S_COLUMN; ``make check-column-flag``
proves it by k-induction, with a fault case that takes the flag from x0. Survivor 22 (ID 5's gate
shut during a core reset) is visible: a reset while ID 5's burst is complete but waits behind an
earlier ID leaves its done flag set, so a reused ID 5 is released before its beats arrive and the
row carries the old job's data. No locked run holds an ID back across a reset, so only the fetch
engine's unit test in tests/survivors (``make check-fetch-id-reset``, whose mutant copy fails)
catches it; at a release it stays a survivor.
