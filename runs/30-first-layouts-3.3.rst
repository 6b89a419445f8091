Run 30: first layouts of release 3.3
====================================

Commit 672c662 was checked out clean, with build/ empty, and both levels were built with ``make
-j3 DESIGN=rds final THREADS=8`` and ``make -j3 DESIGN=rds_deep final THREADS=8`` side by side,
about 6 minutes each. rds_deep was synthesized for the first time from its patched sources, with
the mended fetch engine and live FIFO. The whole sign-off runs of rds-7500 and rds-deep followed on
the same build, each with ``-j 5``, and took 80 to 90 minutes beside the verification work of the
same release.

=====================  ===================================================================
Run                    Verdict
=====================  ===================================================================
rds-7500               SIGNOFF FAIL, 28 passed, failed: record
rds-deep               SIGNOFF FAIL, 28 passed, failed: record
=====================  ===================================================================

Both runs failed only their record check, which holds a run's main figures within 2 % of
runs/signoff.csv, because that file still held release 3.2's figures and these runs had no
``--record``. Every other check passed, the drop, power and die goals included, and rds-deep's
overload goals with the margins of release 3.2 (-38,043 and +29,289 cycles).

======================================  ===================  ===================
Figure                                  rds-7500             rds-deep
======================================  ===================  ===================
Setup func at SS                        +79.4 ps             +68.7 ps
Hold func at FF                         +14.4 ps             +9.9 ps
Setup shift at SS                       +44.6 ps             +161.1 ps
Hold shift at FF                        +11.7 ps             +9.9 ps
Power, whole run                        34.00 mW             40.54 mW
Cell power, whole run                   7.46 mW              7.53 mW
Worst drop, whole run                   1.52 %               1.47 %
Placed cells, cell area                 51,481, 7,845 um2    56,953, 8,557 um2
Final utilization                       59.4 %               59.7 %
Mutants, default draw                   26/30, 16/20         30/30, 19/20
======================================  ===================  ===================

The final DEFs of this build are byte-identical to those of run 31, which rebuilt the same RTL,
flow and constraints from commit a1eecb1, so run 31's sign-off figures are these. The route,
ECO and final stages reported no router violation on either level.
