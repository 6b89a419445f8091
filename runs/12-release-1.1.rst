Release 1.1
===========

Run 12 was made by ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 3235fea with build/ empty, in 106 minutes. It built release 1.0 to GDS and its views,
then the ECO on 1.0's final database and the ECO's views, ran the project's own checks on both
layouts, and signed off both configurations one after the other. The rows of ``rds-eco1`` were
recorded into ``runs/signoff.csv``; the rows of ``rds`` came out as run 10 recorded them. The
release run followed on the same build with ``signoff run signoff/rds_eco1.toml --release``,
which applies the release bars and compares every figure with the record that run 12 had just
written (record, 22 of 22 items); it took 29 minutes. ``12-release-excerpt.txt`` holds its
lines. CI passed on commit c9d6c00 in 1,172 s, all 11 steps, beside the release run.

::

    make signoff:  SIGNOFF PASS rds: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
                   SIGNOFF PASS rds-eco1: 30 passed; not applicable: antenna, levels, faults, record
    --release:     SIGNOFF PASS rds-eco1: 31 passed; not applicable: antenna, levels, faults

Release 1.0's figures in run 12 equal run 10's. The project's own checks passed on the ECO's
layout in the same call: no GDS shape above M7 (the M8 fault case refused), grid shares, SLVT
share 3.5 %, utilization 60.4 %, no router marker, skew and insertion per clock, the scan shift
through all ten chains, the four-state reset check, the read-back of 1.1's views (the faulty
abstract and the SDC that sources the sign-off helper refused), the three proofs of the
surviving mutants on the patched RTL with their four fault cases, and the ring assertion's fault
case on the released RTL. ``12-signoff-excerpt.txt`` holds those lines.

===================================  =========================  =========================
Figure                               1.0, run 10                1.1, run 12
===================================  =========================  =========================
Setup slack func, SS / TT / FF       +45.0 / +165.3 / +216.8    +61.1 / +169.5 / +220.5
Setup slack shift, SS / TT / FF      +221.9 / +556.7 / +737.6   +232.2 / +561.9 / +733.8
Hold slack func, SS / TT / FF        +40.5 / +28.3 / +18.2      +40.9 / +24.8 / +14.0
Hold slack shift, SS / TT / FF       +40.5 / +28.3 / +18.2      +40.9 / +24.8 / +14.0
TNS, every mode and corner           0                          0
Static IR drop, VDD / VSS            2.46 / 2.47 %              2.46 / 2.47 %
Power at TT                          69.1 mW                    69.2 mW
Placed cells, cell area              52,351, 7,864 um2          54,179, 8,060 um2
Utilization, SLVT share              59.5 %, 3.1 %              60.4 %, 3.5 %
Clock skew, latency at SS            19.1, 241 ps               31.3, 243 ps
Router violations, DRC               0, 0                       0, 0
DRC markers in stock-broken rules    28,448                     29,979
Cells added, removed                 n/a                        2,707, 879
Cells resized, moved                 n/a                        0, 0
Nets rerouted                        n/a                        6,073
Mutants, all and control             28 of 30, 20 of 20         27 of 30, 20 of 20
Coverage, lines and branches         99.1 %, 99.2 %             99.0 %, 98.8 %
===================================  =========================  =========================

The ECO's goals in ``signoff/rds_eco1.toml`` all hold: 2,707 cells added against at most
4,000, 879 removed against at most 3,432, none moved, 6,073 nets rerouted against at most
6,387, setup at least 35 ps and hold at least 12 ps. [frozen] found no change to the ports, pins,
pin order or outline, no moved or removed cell of 1.0 but the 879 listed, and no change to the
clock tree but the 98 listed flops. The added cells are the ECO's 1,863 logic cells, 98 flops and
213 operand tap buffers, and 533 buffers and hold cells of the repair before routing and of
1.0's rounds after it.

Hold at FF fell from 18.2 to 14.0 ps. The worst hold path is the scan hop into
u_fetch.id_len[0][2], whose leaf net (clknet_leaf_51_core_clk) now also clocks two of the
checker's flops and arrives later, with 25.8 ps of skew on the hop. The hold rounds repair to a
12 ps margin at the fast corner, and in 1.0 the scan hops ended 6 ps above it. The skew grew
because the checker's flops hang on 36 leaf nets of 1.0's tree, where they arrive up to 22 ps
after the mean; the tree was not rebuilt.

Walker and deadline paths
-------------------------

``12-paths.rst`` is ``make path-report`` on the ECO's signed-off database. The walker paths,
which STRIDE and RING_SIZE launch and the checker now also reads, gained slack:

==========  =====  ==================================  =========  =========
Path        Check  Start                               1.0        1.1
==========  =====  ==================================  =========  =========
walker      setup  u_context[1].u_context.stride[0]    +50.5      +61.1
walker      hold   u_context[3].u_context.bottom_row   +28.9      +28.9
deadline    setup  u_context[0].u_context.deadline     +45.0      +72.4
deadline    hold   worst of the deadline matrix        +31.2      +37.6
isp_tready  setup  isp_tready                          +63.9      +71.8
return      hold   mem_rdata[181]                      +21.7      +23.4
==========  =====  ==================================  =========  =========

Each new load on STRIDE and RING_SIZE, on the registers' outputs and on the inverters and buffers
behind them, goes through one of 213 buffers beside its driver. The deadline registers' cones
were rebuilt by the ECO, since their load moved to the new state, and were sized with the rest
of the new logic. No path of the checker is among the ten worst of func at SS.

The ECO's cells
---------------

``12-eco-region.png`` shows the ECO's layout with the unchanged cells and the wires hidden and
the macros outlined: new logic in red, the checker's flops in cyan, the operand tap buffers in
yellow, and the repair's buffers in green. The new cells lie between 6.5 and 111.5 um in x and
2.7 and 99.9 um in y, around the contexts, and 74 repair cells lie outside the picture.

Not run in run 12: the proof of the checker's surviving mutant, added at commit ff6556f, which
passed on its own with the other ECO proofs (``make eco-formal``, 16 minutes).
