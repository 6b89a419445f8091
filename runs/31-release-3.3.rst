Run 31: release 3.3
===================

Commit a1eecb1 was checked out clean, with build/ empty, and built with ``make -j6 signoff
THREADS=8 SIGNOFF_FLAGS=--record``. Both levels reached GDS in about 14 minutes beside the
release's verification work, rds_deep from its patched sources for the first time in a whole run.
The three whole sign-off runs passed.

==============================  ===================================================================
Run                             Verdict
==============================  ===================================================================
rds (800 MHz)                   SIGNOFF PASS, 28 passed
rds-7500 (937.5 MHz)            SIGNOFF PASS, 28 passed
rds-deep (937.5 MHz)            SIGNOFF PASS, 28 passed
own checks of both levels       passed on the same build at commits 7634b86 and d899a58, after
                                three failures at a1eecb1 (below)
six window runs                 PARTIAL, every item passing
power breakdowns, idle power    passed, the fault case refused as expected
rds, --release                  SIGNOFF PASS, 29 passed
rds-7500, --release             SIGNOFF PASS, 29 passed
rds-deep, --release             SIGNOFF PASS, 29 passed
==============================  ===================================================================

Not in one call. The own checks of both levels stopped at a1eecb1 on checks whose inputs had
not yet been brought up to the mended RTL. check-equiv-2.1 found the fetch engine not
equivalent to release 2.1's (NOT-EQUIVALENT), since 2.1's copy still took stray beats. Two
fault cases of rds_deep did not apply to the mended fetch engine: the sed script of the bench's
stale_beat_taken case and that of check-equiv-exact-fault matched the old write terms and
changed nothing, which the checks refuse. On rds_deep's second start, ``make model-deep`` found
no rumur on this machine. Commits 3b2af8d (the bench fault case), 7634b86 (the reference copies
of 3.0 and 2.1 with the mends, the exact fault case) and d899a58 (a Makefile dependency that made
every later make call synthesize rds_deep again) landed, rumur was installed from Debian's
packages, and ``make views views-readback signoff-checks`` of each level was run again on the
same build from the updated checkout. Both ended with status 0, their fault cases failing as
they must. The layouts did not change, since none of those commits touches an input of a layout
stage, and the make calls found every stage up to date.

The make call was stopped after the sign-off runs of rds and rds-deep had passed, before it
started rds-7500's, so that rds-7500's whole run could go beside the window runs. The rest of
``make signoff``'s steps were then run by hand on the same build, as the make file runs them:
rds-7500's sign-off run with ``--record``, ``make signoff-windows``, the three power-breakdown
streams, ``make power-breakdown-fault`` and both levels' idle runs. The release runs followed on
the same build, as soon as each whole run had passed.

Figures
-------

Run 30 built the same layouts from commit 672c662, with byte-identical final DEFs.

===================================  ==========================  ==========================  ==========================
Figure                               rds-7500, 3.1 / 3.3         rds-deep, 3.2 / 3.3         rds, 3.1 / 3.3
===================================  ==========================  ==========================  ==========================
Setup func at SS (ps)                +67.6 / +79.4               +77.5 / +68.7               +126.3 / +138.1
Hold func at FF (ps)                 +11.8 / +14.4               +16.2 / +9.9                +11.8 / +14.4
Setup shift at SS (ps)               +88.7 / +44.6               +149.6 / +161.1             +88.7 / +44.6
Hold shift at FF (ps)                +8.5 / +11.7                +11.7 / +9.9                +8.5 / +11.7
Power, whole run (mW)                33.78 / 34.00               40.55 / 40.54               31.70 / 31.89
Cell power, whole run (mW)           7.24 / 7.46                 7.55 / 7.53                 6.21 / 6.40
Worst drop, whole run                1.43 / 1.52 %               1.50 / 1.47 %               1.30 / 1.37 %
Placed cells                         51,910 / 51,481             56,699 / 56,953             51,910 / 51,481
Cell area (um2)                      7,840 / 7,845               8,545 / 8,557               7,840 / 7,845
Final utilization                    59.4 / 59.4 %               59.7 / 59.7 %               59.4 / 59.4 %
Lines, branches (%)                  99.0, 98.1 / 99.0, 98.1     99.2, 98.3 / 99.2, 98.3     99.0, 98.1 / 99.0, 98.1
Mutants, default draw                26/30, 19/20 /              30/30, 19/20 /              26/30, 19/20 /
                                     26/30, 16/20                30/30, 19/20                26/30, 16/20
===================================  ==========================  ==========================  ==========================

The fetch engine's issued flags and the live FIFO's clear from cam_run add about 0.2 mW of cell
power at rds and none at rds_deep, whose synthesis also took in the abort, and every power and
drop goal holds with at least 0.6 mW and 0.6 points to spare. rds_deep's functional setup at SS
is 8.8 ps thinner than release 3.2's, on isp_tready into the output stage's isp_tvalid, and its
hold at FF 6.3 ps thinner, from the fetch engine's r_data[6] into reorder macro 0's write data.
Both are a new placement of unchanged logic. rds's worst setup in shift at SS moved from the
core reset into the ring checker (+88.7 ps in 3.1) to cam_rst_n, passed by the test-mode
bypass, into live0's mark_read_pointer_seen[0] at +44.6 ps, under the 1,066.6 ps crossing
bound. The register still takes the cam reset, and the cause of the 44 ps was not analysed.

rds's mutant draw took three new mutants of the fetch engine's issued flags, which the locked
bench cannot catch because it sends no stray beat: ar_done stuck at 1 and the flag set at
allocation, which ``make check-fetch-stray`` catches (14 and 18 of its 18 runs fail on those
copies), and the flag's reset value 1, which ``make check-fetch-issued-reset`` proves invisible
at the ports from reset. The control figure fell from 19 to 16 of 20, above the bar of 14. The
seed-3 draws were not run.

Not checked here: the DRC deck ran on 52 of rds's 260 windows and 55 of rds_deep's 273, as in
every release. The new layouts carry no ECO wiring.

Excerpts of the verdicts are in runs/31-signoff-excerpt.txt.
