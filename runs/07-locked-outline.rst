Locked outline
==============

The locked limits took in the outline fixed at RTL freeze, a goal of at most 23,300 um2 of die
area. Run 07 was made by ``make signoff`` from a clean checkout of commit 49e6ac1, which takes
the goal from the locked limits and drops the project's own copy of it, with build/ empty.

Nothing in the design or the flow changed from run 06, and the layout came out the same: every
figure of the record line equals run 06's. The verdict was SIGNOFF PASS with 29 checks passed
(record now compares with ``runs/signoff.csv``), and the goals check read the die area of
23,278 um2 against the locked 23,300.

::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run was not recorded, since its figures are run 06's.
