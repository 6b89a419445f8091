Run 26: area trial of release 3.1
=================================

Before the RTL of release 3.1 landed, both levels were synthesized from a working tree in
which every register under an exact clock gate had lost its hold multiplexer, and in which rds
took rds_deep's exact AR, row-table and ID entry enables (``FETCH_EXACT_GATES``). The tree's RTL
is the one that landed next, in the commit of the proofs against release 3.0. Each synthesis
ran as ``make synth`` runs it, with ``CORE_PERIOD_PS=1066.6``, once on release 3.0's RTL
(ecedddc) and once on the trial, and a third rds trial kept the wide entry enables. The area
report (``make area-report``) read the four netlists of the baseline and the trial.

A first attempt ran synthesis without ``CORE_PERIOD_PS``, so the SDC made no core_clk and
synthesis built for speed without a bound (rds at 11,670.0 um2 of Liberty area). Those figures
were discarded, and every figure below comes from the second attempt.

Area
----

=========================================  =============  =============  =============
Synthesized, 1,066.6 ps, SS (um2, LEF)     rds            rds, wide      rds_deep
                                                          entries
=========================================  =============  =============  =============
Release 2.1 or 3.0                         6,847.1        6,847.1        7,424.9
Trial                                      6,269.0        6,305.6        6,736.7
Recovered                                  578.1          541.5          688.2
Start utilization, 3.0's core              51.5 %         51.7 %         49.7 %
=========================================  =============  =============  =============

The wide-entry column is from Liberty areas, which equal the LEF areas of the standard cells
in all four netlists that the area report read. The target for rds is at most 53.0% of its slot,
or 6,588 um2 of cells, so rds has 319 um2 in hand and needs no synthesis recovery. rds_deep's
figure counts its 67.4 um2 of spare cells and falls below 50%, so its outline was derived again
at 52% (below).

The complex AO and OA gates lost 553 um2 at rds and the inverters and buffers 103, while the
simple gates gained 81, mostly the AND that now takes a synchronous reset in front of a flop.
The flops, clock gates and adders are unchanged. By unit the fetch engine gave 212 um2 (308 at
rds_deep), the stitcher 95, the output stage 89, the command decoder 84, the four contexts 57
and the rest 41 (the plan's section Area has the table). Of rds's 9,612 gated flops, 5,068 lost
their multiplexer and 4,516 keep it, and the area report flags no exact group with a hold path
left and no wide group without one.

Power in front of each group after hold repair
----------------------------------------------

rds was taken through the clock tree stage (``make cts``, which repairs hold at FF) from both
RTLs in separate checkouts, and the workload ran on each stage's netlist
(``make power-estimate POWER_STAGE=cts``, TT, 1.0666 ns, parasitics from placement). The power
of every cell outside the clock tree was charged to the register groups that its output reaches,
split evenly where it reaches several, by a script that was run by hand and is not kept.

=========================================  ===============  ===============
Clock tree stage, rds                      2.1 RTL          3.1 RTL
=========================================  ===============  ===============
Hold buffers                               4,460            5,291
Worst setup at SS / hold at FF             +37.0 / +20.0    +36.3 / +20.0
Standard-cell power, estimate              8.020 mW         7.058 mW
Total with the macros, estimate            34.501 mW        33.540 mW
=========================================  ===============  ===============

====================  ===========  ===========  ============  ======================
Group                 2.1 (uW)     3.1 (uW)     Of which      Hold buffers
                                                hold 2.1/3.1  2.1/3.1
====================  ===========  ===========  ============  ======================
u_isp_out.queue       283.3        66.2         9.0 / 15.0    356 / 520
u_fetch.skid_data     115.3        11.9         13.9 / 11.9   469 / 542
u_stitch.queue        214.1        113.4        5.1 / 12.4    183 / 397
u_fetch.r_data        145.9        88.9         16.4 / 16.6   242 / 251
u_unpack.pix_data     238.2        187.2        1.2 / 0.4     43 / 16
====================  ===========  ===========  ============  ======================

The hold buffers added in front of the stitch entries, the output queue and the return
register cost at most 7 uW a group, against 57 to 217 uW that their multiplexers took, so no
group keeps its multiplexer (Design review, DR-A3).

Trial layouts
-------------

Both levels were placed from the trial netlists (``make place``), rds in 1.1's slot and rds_deep
first in 3.0's outline and then in the derived one. Placed timing is at SS in the functional
mode, with the scan flops, clock gates, OCV and uncertainty.

=========================================  ===========  ============  ============
Placement                                  rds          rds_deep,     rds_deep,
                                                        3.0 outline   3.1 outline
=========================================  ===========  ============  ============
Worst setup, SS                            +40.6 ps     +55.1 ps      +26.6 ps
Start / placed utilization                 51.5 / 57.1  49.7 / 54.8   52.0 / 57.3
=========================================  ===========  ============  ============

rds's worst paths run from isp_tready into the output stage, as in 2.1. The derived outline of
rds_deep is 203.958 x 129.330 um (core 199.854 x 125.010 um), 4.6 um narrower and 2.7 um lower
than 3.0's, and the floorplan script placed its macros and pins from it without change. Its
power grid has 28 VDD and 24 VSS feed points.

Mutants
-------

The sign-off command's mutant and coverage checks ran on the trial RTL at the release's terms,
``signoff run signoff/CONFIG.toml --only lock,design,bench,coverage,mutants``, with
``--seed 3`` for the second draw.

==========  =======  ==============  ==============  ===============
Level       Draw     All             Control         Lines, branches
==========  =======  ==============  ==============  ===============
rds-7500    default  26 of 30, pass  19 of 20, pass  99.0 %, 98.1 %
rds-7500    seed 3   27 of 30, pass  18 of 20, pass  99.0 %, 98.1 %
rds-deep    default  30 of 30, pass  19 of 20, pass  99.0 %, 98.1 %
rds-deep    seed 3   26 of 30, pass  19 of 20, pass  99.0 %, 98.1 %
==========  =======  ==============  ==============  ===============

Branch coverage rose from 95.3% to 98.1%, since the hold arms are gone. Every draw passes its
bars, so no survivor needed a new test. rds's four survivors of the default draw are 2.1's. The
seed-3 draws moved with the edited lines: at rds they take 2.1's context survivors and three new
ones (the meta flop of a live error synchronizer inverted, the reset term of an ID gate's enable
and a bit of line_bytes's reset value, which every START computes again), and at rds_deep they
take 3.0's row_bad and high_to_low survivors and two new ones (a carry of tiles_sum's prefix and
context 1's whole-context gate held open, which its hold arms make invisible). No survivor is a
widened exact enable.
