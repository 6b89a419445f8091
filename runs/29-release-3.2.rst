Run 29: release 3.2
===================

Commit 41951fc was checked out clean, with build/ empty, and built and signed off with
``make -j6 signoff THREADS=8 SIGNOFF_FLAGS=--record`` in 3 h 16 min. The rebuilt rds_deep
matched the digest of release 3.1's layout on all 40 lines before the ECO's first stage, and the
ECO's stages, views, read-back and own checks ran on it. The four whole sign-off runs passed.

==============================  ===================================================================
Run                             Verdict
==============================  ===================================================================
rds (800 MHz)                   SIGNOFF PASS, 28 passed
rds-7500 (937.5 MHz)            SIGNOFF PASS, 28 passed
rds-deep (937.5 MHz)            SIGNOFF PASS, 28 passed
rds-deep-eco2 (937.5 MHz)       SIGNOFF PASS, 30 passed
own checks of both levels       passed, as did the ECO's (digest, stages, stubs, spares, masks,
and of the ECO                  scan shift, four-state reset, read-back, fault cases, bench)
rds, --release                  SIGNOFF PASS, 29 passed (second round)
rds-7500, --release             SIGNOFF PASS, 29 passed (second round)
rds-deep, --release             SIGNOFF PASS, 29 passed (second round)
rds-deep-eco2, --release        SIGNOFF PASS, 31 passed (third round)
eight window runs               PARTIAL, every item passing (second round)
power breakdowns, idle power    passed (breakdowns in a second round)
==============================  ===================================================================

The first round of window runs and release runs failed on the machine, not on the design. The
eight window runs, the breakdowns and four release runs went side by side on the 15 cores, and the
machine ran out of memory: the kernel killed rds-deep-eco2's release run, the gate-level run of
reset_deep from all ones in rds-deep's release run and one of rds's gave no verdict within the
sign-off's 20 minutes, rds-7500's printed nothing in 47 minutes and was stopped, and seven of the
eight window runs lost their power check to the 60 minute
limit on the netlist's compile. ``make signoff`` therefore ended with status 2, after its four
sign-off runs and its idle runs had passed. Every failed run was started again on the same build
with fewer runs beside it, and those verdicts are the ones above. rds-deep-eco2's release run was
killed by the kernel once more beside the second round of window runs and passed when started a
third time, with eight threads and only the two rds release runs beside it. The first rounds'
logs are kept beside the others in build/signoff. The verdict lines are in
runs/29-signoff-excerpt.txt and runs/29-release-excerpt.txt.

ECO 3.2
-------

The ECO's figures equal run 28's, and its final DEF and netlist are byte-identical to run 28's;
rds, rds-7500 and rds-deep's figures equal run 27's, whose runs/signoff.csv rows the record runs
left unchanged.

===============================  ==================  ==================
Figure                           rds-deep, run 29    rds-deep-eco2
===============================  ==================  ==================
Cells added, removed, moved      none                0, 0, 0
Cells resized, nets rerouted     none                0, 85
Frozen check                     none                15 of 15
Masks that differ from 3.1       none                M1, V1, M2, V2, M3,
                                                     V3, M4
Spare cells taken, free          none, 487           33, 454
Setup func SS, TT, FF (ps)       +77.3, +153.3,      +77.5, +154.1,
                                 +195.0              +195.1
Setup shift SS, TT, FF (ps)      +149.6, +437.3,     +149.6, +437.3,
                                 +594.8              +594.7
Hold func SS, TT, FF (ps)        +37.6, +24.8,       +37.6, +24.8,
                                 +16.1               +16.2
Hold shift SS, TT, FF (ps)       +22.9, +16.8,       +23.1, +17.5,
                                 +11.6               +11.7
Power, whole run (mW)            40.55               40.55
Cell power (mW)                  7.54                7.55
Power, tile / contexts (mW)      46.0 / 38.5         46.0 / 38.5
Idle power (mW)                  28.6                28.6
Drop VDD / VSS, whole run        1.43 / 1.50 %       1.43 / 1.50 %
Drop VDD / VSS, tile window      1.73 / 1.79 %       1.73 / 1.79 %
Overload margin, bit 0 / 1       none                -38,043 / +29,289
Lines, branches                  99.0, 98.1 %        99.2, 98.3 %
Mutants, default draw            30/30, 19/20        30/30, 19/20
===============================  ==================  ==================

The slack goals of the ECO (+72.27 ps setup and +6.55 ps hold) and its power goals (40.56 and
7.55 mW) hold with little room on power: the ECO's whole run takes 0.8 uW more than release 3.1.
The worst paths through the taken cells (``make eco2-paths``) are those of run 28: at least
+293.2 ps of setup at SS and +20.2 ps of hold at FF, the latter into a taken flop's SI from its
chain neighbour in shift.

.. image:: 28-eco-region.png
   :alt: rds_deep's control area with the 33 taken spare cells coloured by context and the new nets in red, drawn in run 29 equal to run 28's

.. image:: 29-routed.png
   :alt: rds_deep's routed layout with ECO 3.2

Not checked: the sign-off's DRC ran on 55 of the die's 273 windows; with a second draw
(``--seed 5``, run on run 28's equal layout) 25 of the 33 taken cells lie in a checked window,
and the router's rule check of the whole layout found no violation.
