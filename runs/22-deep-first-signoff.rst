Run 22: rds_deep's first whole sign-off
=======================================

rds_deep's first layout was built with ``make DESIGN=rds_deep final THREADS=8`` and signed off
with ``signoff run signoff/rds_deep.toml -j 8``. The first attempt, at merge 80911a2, failed. The
second, at commit 344ced3 with the fixes below, gave SIGNOFF PASS with 28 checks passed and
recorded rds-deep's rows in ``runs/signoff.csv``. The window runs, the power breakdown and the
idle power were not run on this layout; run 24 has them.

First attempt
-------------

Four checks could not read the layout's netlist, and the slew check failed::

    ERROR equiv        0 of 1 items passed, 51 s
            error run: yosys exited with 1: .../layout/final.v:265581: ERROR: Cannot add cell
            `\spare_clock_enable' because a signal with the same name was already created ...
    FAIL  electrical   11 of 13 items passed, 526 s
            fail slew/func/SS: 30 pins over; worst u_core.u_isp_out.g_queue[1].g_entry[0]
            .u_entry_gate.u_icg/SE 0.3824 ns (at most 0.32), ...

The spare stage had named the enable flop of the spare clock gate like its output net, so the
netlist reader refused the netlist (rtl, structure and crossings stopped the same way). The
ECO rounds count slew misses with the modes' case analysis in place, and the timer counts none on
a net that case analysis holds, so the scan_en tree (an INVx1 driving 55 x 75 um) was never
repaired. Once the names were apart, the equivalence check left the 91 spare flops undecided,
since they load only in shift behind a gate whose enable flop has no reset.

==============================================  ========================================
Fix                                             Commit
==============================================  ========================================
enable flop and net of the spare gate renamed   dade0ba, 3089099
slow ECO rounds lift the case analysis of       9fb6d83 (rds's final DEF is unchanged)
scan_en and test_mode for the slew count and
the design repair
the layout judged against the synthesized       2f8a813
netlist with the spare cells (spares.v)
==============================================  ========================================

Second attempt
--------------

=====================================  ==================  ==================
Figure at 937.5 MHz                    rds-7500 (run 20)   rds-deep (run 22)
=====================================  ==================  ==================
Setup at SS, TT, FF, func              +84.1, +152.4,      +78.0, +158.1,
                                       +191.8 ps           +201.6 ps
Setup at SS, TT, FF, shift             +90.0, +411.6,      +34.7, +351.2,
                                       +580.0 ps           +521.9 ps
Hold at SS, TT, FF                     +33.5, +24.8,       +44.6, +27.1,
                                       +12.1 ps            +13.3 ps
Power, whole run                       34.8 mW             41.2 mW
Standard cells                         8.2 mW              8.2 mW
Drop VDD / VSS, whole run              1.40 / 1.37 %       1.44 / 1.67 %
Clock skew, insertion at SS            22.4, 296.7 ps      32.8, 282.7 ps
Cells placed (synthesized)             57,398 (46,861)     63,710 (51,566)
Utilization, final                     62.1 %              59.7 %
Coverage, lines and branches           99.0, 95.7 %        99.0, 95.3 %
Mutants, default draw                  26 of 30, 19/20     30 of 30, 19/20
=====================================  ==================  ==================

The synthesized count, 51,566, holds the 531 spare cells. The worst paths:

- Functional setup at SS, +78.0 ps: isp_tready to ``u_core.u_isp_out.isp_tvalid``, the path of
  rds's budget (rds-7500 +84.1 ps on the same path class).
- Shift setup at SS, +34.7 ps: core_rst_n to ``u_core.u_ring_check.quotient[20]``. The reset pin
  reaches the logic directly in test_mode, under the 1,066.6 ps crossing bound, as in rds since
  release 2.1 (+90.0 ps there); the ring checker sits further from the south pins in the larger
  die.
- Hold at FF, +13.3 ps: mem_rdata[15] to ``u_core.u_fetch.r_data[15]``, an input at the north
  pins.
- The worst VSS node lies under reorder macro 1 at the north edge, and the worst VDD node on
  reorder macro 2.

The goals passed: tile 1,225 cycles, 1,224 at 375 cycles of latency, live latency 1 cycle,
41.2 mW against 41.8 mW, 8.2 mW of cells against 8.6 mW, and 1.67 % of drop against 2.6 %.
The die goal was not yet in the configuration. The next round is the release run: nothing in the
layout was changed after this run.

.. image:: 22-routed.png
   :alt: routed layout of rds_deep, run 22
