Run 27: release 3.1
===================

Commit b9dca74 was checked out clean, with build/ empty, and built and signed off with
``make -j6 signoff THREADS=8 SIGNOFF_FLAGS=--record`` in 2 h 45 min. Each configuration's
release run, ``signoff run signoff/CONFIG.toml --release -j 6 --out build/signoff/NAME-release``,
started on the same build as soon as that configuration had passed, beside the runs that were
still going. A CI run of an earlier commit shared the machine for the first 20 minutes.

==========================  ===========================================================
Run                         Verdict
==========================  ===========================================================
rds (800 MHz)               SIGNOFF PASS, 28 passed
rds-7500 (937.5 MHz)        SIGNOFF PASS, 28 passed
rds-deep (937.5 MHz)        SIGNOFF PASS, 28 passed
rds, --release              SIGNOFF PASS, 29 passed
rds-7500, --release         SIGNOFF PASS, 29 passed
rds-deep, --release         SIGNOFF PASS, 29 passed
six window runs             PARTIAL, every item passing (bench, placement, power, ir, goals)
own checks of both levels   passed, ``make signoff`` ended with status 0
==========================  ===========================================================

The record check is not applicable in the three ``--record`` runs, which wrote their figures to
runs/signoff.csv, and the release runs compared theirs with that file (23 of 23 for rds and
rds-7500, 24 of 24 for rds-deep). The last of the release runs, rds-7500's, ended 15 minutes after
``make signoff``. The verdict lines are in
runs/27-signoff-excerpt.txt and runs/27-release-excerpt.txt.

A first attempt from commit d8d13f1 stopped at rds_deep's power stage. The router had left three
pin-access violations on M4 at reorder macros 5 and 7, and the power stage's reroute turned one
of them into a short to VSS, which the extraction refuses::

    [WARNING DRT-9910] 3 violations are left after 12 rounds; this layout does not close.
    [ERROR RCX-0577] 1 faults of the layout; no parasitics are kept.

In 3.0's outline the reorder pairs' left edges lay on a 0.432 um grid from the core's left
edge, the least common multiple of the site width and the M3 to M5 track pitches; the derived
outline moved them off it by 0.108 um. Commit f6451b3 puts them back on that grid, and route and
power stages then end with no violation.

Area
----

=========================================  =============  =============  =============  =============
Figure                                     rds 2.1        rds 3.1        rds_deep 3.0   rds_deep 3.1
=========================================  =============  =============  =============  =============
Synthesized cells                          46,861         41,124         51,566         44,553
Synthesized cell area (um2)                6,847          6,269          7,425          6,737
Start utilization                          54.2 %         51.5 %         52.4 %         52.0 %
Placed cells                               57,398         51,910         63,710         56,699
Placed cell area (um2)                     8,428          7,840          9,223          8,545
Final utilization                          62.1 %         59.4 %         59.7 %         59.7 %
Die (um)                                   191.59 x       191.59 x       208.60 x       203.96 x
                                           121.50         121.50         132.03         129.33
SLVT share                                 0.8 %          1.0 %          1.0 %          1.2 %
Grid share M5 / M6 / M7                    9.7 / 18.8 /   9.7 / 18.8 /   9.9 / 18.8 /   9.8 / 18.8 /
                                           20.2 %         20.2 %         20.3 %         20.5 %
=========================================  =============  =============  =============  =============

The start utilization is the floorplan check's on the placed and final layouts. rds_deep's counts
its spare cells, 487 in 44 groups on the derived outline (3.0: 531 in 48). Of rds's 578 um2
recovered, the multiplexers under exact gates give 542 um2 and the fetch engine's exact entry
enables 37 um2 (run 26).

Timing
------

Worst slack in ps from sign-off, with 2.1's (run 20) and 3.0's (run 25) in parentheses.

=====================  ========================  ========================  ========================
Check                  rds (800 MHz)             rds-7500                  rds-deep
=====================  ========================  ========================  ========================
Setup func SS          +126.3 (+142.8)           +67.6 (+84.1)             +77.3 (+78.0)
Setup func TT          +207.1 (+211.1)           +148.4 (+152.4)           +153.3 (+158.1)
Setup func FF          +251.6 (+250.5)           +192.9 (+191.8)           +195.0 (+201.6)
Setup shift SS         +88.7 (+90.0)             +88.7 (+90.0)             +149.6 (+34.7)
Setup shift TT         +399.1 (+411.6)           +399.1 (+411.6)           +437.3 (+351.2)
Setup shift FF         +566.9 (+580.0)           +566.9 (+580.0)           +594.8 (+521.9)
Hold func SS           +41.4 (+33.5)             +41.4 (+33.5)             +37.6 (+44.6)
Hold func TT           +25.3 (+24.8)             +25.3 (+24.8)             +24.8 (+27.1)
Hold func FF           +11.8 (+12.1)             +11.8 (+12.1)             +16.1 (+13.3)
Hold shift SS          +14.2 (+33.5)             +14.2 (+33.5)             +22.9 (+44.6)
Hold shift TT          +11.9 (+24.8)             +11.9 (+24.8)             +16.8 (+28.3)
Hold shift FF          +8.5 (+12.1)              +8.5 (+12.1)              +11.6 (+15.6)
Skew, insertion at SS  24.3, 274.2               24.3, 274.2               24.9, 318.4
=====================  ========================  ========================  ========================

Every margin passes. Those more than 10 ps thinner than the release before:

- Setup func SS at both of rds's grades, 16.5 ps thinner. The path is the same kind as 2.1's,
  isp_tready, which arrives with 65% of the period spent outside, through six cells into the
  output stage's read pointer (``u_isp_out.read_ptr[0][1]``). Its capture leaf arrives 42 ps before
  the register that the port budget counts from, against a later leaf at 2.1's endpoint
  (``isp_tdata[65]``). The logic is unchanged, so the margin moved with the placement of the
  smaller netlist.
- Hold in shift at SS and TT, on both levels, 19.3 and 12.9 ps thinner at rds and 21.7 and 11.5
  at rds_deep. The worst hold path in shift now runs from a scan input to the first flop of its
  chain (``scan_in[7]`` to ``u_fetch.r_data[212]`` at rds, ``scan_in[3]`` to context 2's
  ``band_addr[10]`` at rds_deep), where 3.0's and 2.1's ran between flops. The chains are
  stitched by placement, so their first flops moved, and the hold repair at FF leaves these port
  paths with what the slower corners give.
- Setup in shift at TT and FF at rds, 12.5 and 13.1 ps thinner, from the raw core reset, which
  test_mode passes around the synchronizer, now into the ring checker's quotient instead of the
  context and live registers of 2.1.

rds_deep's shift setup at SS rose from +34.7 to +149.6 ps on the same kind of path. rds's core_clk
insertion at SS fell from 296.7 to 274.2 ps and its cam_clk insertion rose from 150.7 to
202.4 ps; rds_deep's core_clk insertion rose from 282.7 to 318.4 ps (the read-back's figures).

Power and drop
--------------

Power at TT on the workload from sign-off, the macros' clock-pin share and the standard cells
from the power breakdown, and the worse rail's drop from each window run.

===================  ==========  ==========  ===============  ==========  ==========  ==========
Configuration,       Power (mW)  Goal (mW)   Clock pins (mW)  Cells (mW)  Goal (mW)   Drop VDD /
window                                                                                VSS
===================  ==========  ==========  ===============  ==========  ==========  ==========
rds, whole run       31.70       32.58       6.1              6.21        7.02        1.30 / 1.26 %
rds, tile            36.27                   9.1              7.71                    1.68 / 1.58 %
rds, contexts        29.91                   4.9              5.64                    1.15 / 1.13 %
rds-7500, whole run  33.78       34.76       7.1              7.24        8.17        1.43 / 1.36 %
rds-7500, tile       39.18                   10.7             9.01                    1.88 / 1.75 %
rds-7500, contexts   31.70                   5.8              6.58                    1.26 / 1.22 %
rds-deep, whole run  40.55       41.24       7.1              7.54        8.21        1.43 / 1.50 %
rds-deep, tile       46.00                   10.6             9.43                    1.73 / 1.79 %
rds-deep, contexts   38.49                   5.8        6.86                    1.32 / 1.39 %
===================  ==========  ==========  ===============  ==========  ==========  ==========

The standard cells take 0.80 to 0.93 mW less than 2.1's and 0.66 mW less than 3.0's on the whole
run, since the multiplexers no longer switch with their data. Idle, with both clocks running and
no traffic, rds takes 22.0 mW at 937.5 MHz and 21.6 mW at 800 MHz (2.1: 22.0 and 21.6) and
rds_deep 28.6 mW (3.0: 28.6), most of it the macros' fixed power.
The busiest drop is 1.88% (rds-7500, tile window), against 2.6%.

Mutants and coverage
--------------------

Sign-off's mutant check at the release's terms gave 26 of 30 and 19 of 20 for rds and 30 of 30
and 19 of 20 for rds_deep in the default draw, as in run 26; run 26's seed-3 draws stand (27 of 30
and 18 of 20, 26 of 30 and 19 of 20), since the RTL has not changed since. Line and branch
coverage are 99.0% and 98.1% on both levels, against 2.1's 95.7% and 3.0's 95.3% of branches.

Pictures
--------

runs/27-routed.png is rds_deep's routed layout; doc/layout.png and doc/layout_deep.png are the
floorplans with the units coloured, from the final layouts of this run.
