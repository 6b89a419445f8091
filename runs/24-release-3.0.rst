Run 24: release 3.0
===================

Commit 0d043e2 was checked out clean, with build/ empty, and built and signed off with
``make -j6 signoff THREADS=8 SIGNOFF_FLAGS=--record``, which builds both levels side by side,
then runs ``rds``, ``rds-7500`` and ``rds-deep``, the six window runs, the power breakdowns and
both levels' idle power. ``signoff run signoff/rds_deep.toml --release --out
build/signoff/rds-deep-release`` ran on the same build once ``rds-deep`` had passed.

==========================  ===========================================================
Run                         Verdict
==========================  ===========================================================
rds (800 MHz)               SIGNOFF PASS, 28 passed
rds-7500 (937.5 MHz)        SIGNOFF FAIL, 27 passed, gatesim failed on a time-out;
                            a second run on the same build: SIGNOFF PASS, 29 passed
rds-deep (937.5 MHz)        SIGNOFF PASS, 28 passed
rds-deep, --release         SIGNOFF PASS, 29 passed, record 24 of 24
six window runs             PARTIAL, every item passing (bench, placement, power, ir, goals)
own checks of both levels   passed (the two levels' builds ended without an error)
==========================  ===========================================================

rds's synthesized netlist and final DEF are identical, byte for byte, to run 20's, and the
figures that ``--record`` wrote for ``rds`` and ``rds-7500`` equal run 20's in runs/signoff.csv.
rds_deep's final DEF is identical to run 22's, and so are its figures. The excerpt of the
release run is runs/24-release-excerpt.txt.

rds_deep's figures
------------------

=====================================  ========================================
Figure                                 rds-deep
=====================================  ========================================
Setup at SS, TT, FF, func              +78.0, +158.1, +201.6 ps
Setup at SS, TT, FF, shift             +34.7, +351.2, +521.9 ps
Hold at SS, TT, FF                     +44.6, +27.1, +13.3 ps
Tile, workload and at 375 cycles       1,225 and 1,224 cycles
Cells placed, synthesized              63,710, 51,566 (531 spare cells)
Die, start and final utilization       208.602 x 132.030 um, 52.4 %, 59.7 %
SLVT, grid M5 / M6 / M7                1.0 %, 9.9 / 18.8 / 20.3 %
Clock skew, insertion at SS            32.8 ps, 282.7 ps
Coverage, mutants (default draw)       99.0 % and 95.3 %, 30 of 30 and 19 of 20
=====================================  ========================================

The worst paths are run 22's: isp_tready into the output stage (func setup at SS), the raw
core_rst_n in test_mode into the ring checker's quotient (shift setup at SS), and mem_rdata into
its input register (hold at FF).

Power and drop
--------------

Power at TT on the workload, with the macros' clock-pin share and the standard cells apart.
Every figure rests on the macros' typical-only views and is an estimate. The windows are the
tile phase (555 to 11,011 ns) and the all-context phase (11,076 to 34,852 ns) of rds_deep's
workload run.

===============  ==========  ===============  ===========  =========  =========
Window           Power (mW)  Clock pins (mW)  Cells (mW)   VDD drop   VSS drop
===============  ==========  ===============  ===========  =========  =========
whole run        41.2        7.1              8.2          1.44%      1.67%
tile             46.8        10.6             10.2         1.74%      2.06%
contexts         39.1        5.8              7.5          1.32%      1.52%
===============  ==========  ===============  ===========  =========  =========

The fourteen macros draw 24.0 mW of fixed power, 6.0 mW more than rds's ten. The plan's terms
(2.1's 34.8 mW, 6.0 mW of fixed power and about 0.6 mW of views for the four added register
files, cells at most 8.6 mW) put rds_deep at 41.8 mW; it takes 41.2 mW, with 9.0 mW of macro
views against 2.1's 8.6 and 8.2 mW of cells, the same as 2.1's. The exact entry gates pay for the
doubled ID and row tables. Idle, with both clocks running and no traffic, rds_deep takes 28.6 mW, of which
24.0 mW are the macros' fixed power and none their clock pins (rds: 22.0 mW at 937.5 MHz).

rds-7500's time-out
-------------------

::

    FAIL  gatesim      20 of 24 items passed, 3160 s
            fail final/test=frame1080: fails from ones: no verdict after 20 minutes; ...
            fail final/test=reset_cam: fails from seed1, seed2, seed3, ones: not run, since
            test=frame1080.ones had timed out

The gate-level run of frame1080 on the final netlist, started from all ones, gave no verdict
within the command's 20 minutes, and the three runs after it were not made. The machine ran
``rds-deep``, the release run of ``rds-deep``, the window runs and a CI run beside it; run 20 passed
the same check on the same netlist in 2,275 s for all 24 runs, and this run's ``rds`` took
3,127 s for its 24. Nothing in the layout or netlist differs from run 20's. A second run of
``rds-7500`` on the same build (``--out build/signoff/rds-7500-second``, 4 threads) gave SIGNOFF
PASS with 29 checks passed, gatesim's 24 runs among them in 3,818 s of its whole run, and its
record check matched the first run's figures (23 of 23). The three whole configurations now take ``patience = 2``, which doubles every time-out,
for the next release run, since ``make signoff`` has not yet passed all three in one call.

What failed on the way
----------------------

The first release attempts at commits 18f51de and 54c30ee were stopped: the first ran each
level's steps one after another, about twice as long as planned, and with ``make -j6`` the scan
shift and four-state checks started before their level's netlist existed, since they find it by
name. Commit 0d043e2 builds each level's layout before its views and checks.
