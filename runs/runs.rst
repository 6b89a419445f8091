Runs
====

Each run that decided something has a record in this folder. Slacks are at SS for setup and at
FF for hold, in ps, from the sign-off command where the run had one and from the flow's own
reports otherwise. Cells exclude fill and taps, and Area is their area in um2 (n/r where the run
did not record it).

===  =======  =======================  ======  =======  =====  ========  ===  ======  =====  ===========
Run  Commit   Stage reached            WNS     TNS      Hold   Overflow  DRC  Cells   Area   Utilization
===  =======  =======================  ======  =======  =====  ========  ===  ======  =====  ===========
01   5185626  synthesis, N = 3 to 6    met     0        n/a    n/a       n/a  40,172  n/a    n/a
02   9708eb1  detailed placement       +42.8   0        -3.9   n/a       n/a  46,895  n/r    56.9 %
03   9708eb1  whole sign-off           +47.2   0        -43.2  0         218  52,436  7,953  59.9 %
04   6bfb008  partial sign-off         +36.3   0        +13.0  0         0    51,257  n/r    59.1 %
05   9e0f58a  whole sign-off           +35.0   0        +13.7  0         0    50,596  7,774  59.1 %
06   6b70837  whole sign-off, PASS     +38.9   0        +13.3  0         0    51,838  7,832  59.3 %
07   49e6ac1  whole sign-off, PASS     +38.9   0        +13.3  0         0    51,838  7,832  59.3 %
08   b22d2ef  whole sign-off, PASS     +44.9   0        +2.9   0         0    51,436  7,818  59.3 %
09   b0bcb45  whole sign-off, FAIL     +44.9   0        +18.2  0         0    52,347  7,864  59.5 %
10   27c3dd4  whole and release, PASS  +45.0   0        +18.2  0         0    52,351  7,864  59.5 %
11   3235fea  ECO layouts, partial     +49.8   0        +14.8  n/a       n/r  n/r     n/r    n/r
12   3235fea  whole and release, PASS  +61.1   0        +14.0  0         0    54,179  8,060  60.4 %
13   3235fea  timing at 937.5 MHz      -116.8  -16,730  +14.0  n/a       n/a  54,179  8,060  60.4 %
14   f738954  detailed placement       +47.1   0        n/a    n/a       n/a  49,152  n/r    n/r
15   a5934a8  sign-off timing          +81.6   0        +17.6  0         0    52,991  8,075  60.4 %
16   727b712  whole and release, PASS  +81.6   0        +17.6  0         0    52,991  8,075  60.4 %
17   727b712  power and drop by group  +81.6   0        +17.6  0         0    52,991  8,075  60.4 %
18   46bc330  whole sign-off, FAIL     +78.8   0        +14.4  0         0    57,433  8,426  62.0 %
19   630c77a  mutants, PASS            n/a     n/a      n/a    n/a       n/a  n/a     n/a    n/a
20   a29ce28  whole and release, PASS  +84.1   0        +12.1  0         0    57,398  8,428  62.1 %
21   cd833c4  rds_deep synthesis       +8.6    0        n/a    n/a       n/a  51,049  7,425  52.4 %
22   344ced3  rds_deep whole, PASS     +78.0   0        +13.3  0         0    63,710  9,223  59.7 %
23   a1fb586  rds_deep mutants, PASS   n/a     n/a      n/a    n/a       n/a  n/a     n/a    n/a
24   0d043e2  release 3.0, see record  +78.0   0        +13.3  0         0    63,710  9,223  59.7 %
25   ac346cb  release 3.0, all PASS    +78.0   0        +13.3  0         0    63,710  9,223  59.7 %
26   37be20c  area trial, placement    +40.6   0        n/a    n/a       n/a  41,124  6,269  51.5 %
27   b9dca74  release 3.1, all PASS    +67.6   0        +8.5   0         0    51,910  7,840  59.4 %
28   5a5ad7b  ECO 3.2, goals open      +77.5   0        +11.7  0         0    56,699  8,545  59.7 %
29   41951fc  release 3.2, all PASS    +77.5   0        +11.7  0         0    56,699  8,545  59.7 %
30   672c662  3.3 layouts, sign-off    +79.4   0        +11.7  0         0    51,481  7,845  59.4 %
31   a1eecb1  release 3.3, all PASS    +79.4   0        +11.7  0         0    51,481  7,845  59.4 %
===  =======  =======================  ======  =======  =====  ========  ===  ======  =====  ===========

Run 01 gives the synthesis estimate at four contexts; its hold is not timed. Run 02 has ideal
clocks. Run 03 was built from a working copy of the back-end scripts that commit 6bfb008 later
took in, and its hold miss is in the scan shift mode. Run 06 is the first whole run that gave
SIGNOFF PASS. Run 07 signed off the same design on the locked outline. Run 08 signed off the
denser grid over the reorder macros with only 2.9 ps of hold at FF, and run 09 failed the slew
check after the first hold round at the fast corner alone. Run 10 is release 1.0, and
``runs/signoff.csv`` holds its figures. Runs 11 and 12 are ECO 1.1 on run 10's database: run 11
collects the ECO layouts that decided its stages, from the flow's reports (its last layout
shown), and run 12 is release 1.1, whose ``rds-eco1`` figures ``runs/signoff.csv``
holds. Run 13 times release 1.1's layout against the 937.5 MHz limits before any RTL change of
release 2.0; its TNS is in ps. Runs 14 and 15 are
release 2.0's RTL round and its first layouts at 937.5 MHz, and run 16 is release 2.0, signed off
in both grades; from run 14 on WNS is at 1,066.6 ps, and run 16's is +140.3 ps at 1,250 ps.
``runs/signoff.csv`` held run 16's figures for ``rds`` and ``rds-7500`` until run 20, and holds 1.1's for ``rds-eco1``. Run 17 splits
run 16's power into groups at both grades and over the workload's two busiest windows, which is
release 2.1's work list. Run 18 is the first
gated layout, signed off at 937.5 MHz only. Run 19 holds the
mutant checks of the gated RTL, on the first gated commit and at the freeze. Run 20 is
release 2.1, signed off in both grades with power and drop over the workload's windows.
``runs/signoff.csv`` held run 20's figures for ``rds`` and ``rds-7500`` until run 24.
Runs 21 to 24 are release 3.0's, which adds rds_deep. Run 21 is its RTL round and first
synthesis, whose cells include the 14 macros and whose utilization is the start utilization of
the fixed outline; run 22 its first whole sign-off, whose WNS is the functional mode's (the shift
mode's is +34.7 ps); run 23 its mutant checks on the first passing bench and after the
survivors' tests. Run 24 is release 3.0: rds and rds_deep passed, with rds_deep's release run,
and rds-7500 lost one check to a time-out and passed in a second run on the same build. Its row gives
rds_deep's figures, and ``runs/signoff.csv`` holds run 24's figures for all three
configurations (rds's and rds-7500's equal run 20's). Run 25 is release 3.0 again, from
commit ac346cb, whose three whole configurations take doubled time-outs: ``make signoff`` gave
SIGNOFF PASS for all three in one call, and the release run of rds_deep passed on the same build.
Its figures are run 24's.

Run 26 is release 3.1's area trial: both levels synthesized with the hold multiplexers under exact
gates removed, before that RTL landed, with placement of both levels and the clock tree stage of
rds. Its row gives rds's synthesized cells and start utilization and its placed worst slack.

Run 27 is release 3.1 from commit b9dca74: ``make signoff`` gave SIGNOFF PASS for rds, rds-7500
and rds-deep with both levels' own checks, and the release runs of all three passed on the same
build. Its row gives rds-7500's figures; rds_deep's are +77.3 ps, +11.6 ps, 56,699 cells, 8,545
um2 and 59.7 %, and runs/signoff.csv holds all three configurations' figures.

Run 28 is ECO 3.2's first pass on rds_deep as rebuilt from release 3.1's scripts: the ECO's stages
and a whole sign-off of rds-deep-eco2, which passed every check but its goals, whose overload
figures the first bench did not give the sign-off, and its record. Its row gives the ECO's
layout, whose cells and area are release 3.1's.

Run 29 is release 3.2 from commit 41951fc: ``make signoff`` rebuilt both levels, checked rds_deep
against release 3.1's digest, ran ECO 3.2's stages and gave SIGNOFF PASS for rds, rds-7500,
rds-deep and rds-deep-eco2; its window runs, breakdowns and release runs passed when started
again on the same build after the first round had run the machine out of memory. Its row gives
rds-deep-eco2's figures, and runs/signoff.csv holds all four configurations'.

Run 30 is release 3.3's first layouts from commit 672c662: both levels to GDS and whole sign-off
runs of rds-7500 and rds-deep, which passed every check but their record, since runs/signoff.csv
still held release 3.2's figures. Its row gives rds-7500's figures; rds_deep's are +68.7 ps,
+9.9 ps, 56,953 cells, 8,557 um2 and 59.7 %.

Run 31 is release 3.3 from commit a1eecb1: ``make signoff`` rebuilt both levels and gave SIGNOFF
PASS for rds, rds-7500 and rds-deep, the levels' own checks passed on the same build once their
inputs carried the mends, and the release runs followed on the same build. Its row gives
rds-7500's figures, which equal run 30's, and runs/signoff.csv holds all three configurations'.
