Run 25: release 3.0, all three configurations in one call
==========================================================

Commit ac346cb was checked out clean, with build/ empty, and built and signed off with
``make -j6 signoff THREADS=8 SIGNOFF_FLAGS=--record`` in 2 h 57 min. It differs from run 24's
commit 0d043e2 only in ``patience = 2`` in the three whole configurations, which doubles the
command's time-outs, and in run records and documents. The RTL, the flow and the constraints are
0d043e2's. ``signoff run signoff/rds_deep.toml --release -j 6 --out build/signoff/rds-deep-release``
ran on the same build once ``rds-deep`` had passed, beside ``rds-7500``. Nothing else ran on the
machine apart from single-threaded formal proofs in another clone.

==========================  ===========================================================
Run                         Verdict
==========================  ===========================================================
rds (800 MHz)               SIGNOFF PASS, 28 passed
rds-7500 (937.5 MHz)        SIGNOFF PASS, 28 passed
rds-deep (937.5 MHz)        SIGNOFF PASS, 28 passed
rds-deep, --release         SIGNOFF PASS, 29 passed, record 24 of 24
six window runs             PARTIAL, every item passing (bench, placement, power, ir, goals)
own checks of both levels   passed, ``make signoff`` ended with status 0
==========================  ===========================================================

The record check is not applicable in the three ``--record`` runs, which write the figures
instead of comparing them. They wrote nothing new: ``runs/signoff.csv`` is unchanged from run 24,
so every figure of ``rds``, ``rds-7500`` and ``rds-deep`` equals run 24's, and rds's equal run
20's. The synthesized netlists, rds_deep's netlist with the spare cells and both final DEFs are
identical, byte for byte, to run 24's.

The gate-level check, which timed out in run 24's ``rds-7500``, took 2,918 s (rds), 2,794 s
(rds-7500) and 2,498 s (rds-deep) of each run, all 24 of 24. The window runs gave run 24's power
and drop (rds_deep: tile 46.8 mW, contexts 39.1 mW), the power breakdowns and their fault case
passed, and idle power was 28.6 mW for rds_deep and 22.0 mW for rds at 937.5 MHz.

The verdict lines of the three runs, the six windows and both levels' own checks are in
runs/25-signoff-excerpt.txt, and those of the release run in runs/25-release-excerpt.txt.

Not run
-------

The lock check was not run at the commits of earlier releases. The mutant draw with seed 3 was
not repeated, so run 23's stands. The proof of rds against release 2.1 (``check-equiv-2.1``) and
its fault case ran and passed among rds's own checks.
