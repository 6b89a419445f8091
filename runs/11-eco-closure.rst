ECO 1.1 closure
===============

Run 11 collects the ECO layouts that decided the ECO's stages, from commit ddb3edf to commit
3235fea, each built by ``make eco-final`` on the routed database of release 1.0 with 8 threads.
Slacks below are the flow's own reports of the final ECO database (``eco_func_limits_summary.txt``)
at SS for setup and FF for hold, which read about 11 ps below sign-off at SS in release 1.0. Two
partial sign-off runs of ``signoff/rds_eco1.toml`` (layout, logic and timing checks, no bench) were
made on the way.

The first ECO copied the new cones into the database, placed each new cell at the mean of the
cells it shares nets with, and hung the new flops on the nearest leaf net of the clock tree. Before
1.0's repair rounds the new logic missed setup at SS by 368 ps; the rounds brought it to +0.9 ps.
The leaf net then carried 84 new sinks with a 355 ps slew at the flops. New leaf buffers on the
parent nets cured the slew but arrived about 30 ps late, and the divider's paths fell back to
-199 ps.

The paths that missed were all the checker's: the context's state decode fanning out to the
operand selection and into a 35-bit subtraction of the frame offset, and the 20-bit trial
subtraction of each division step, both built by synthesis as ripple chains of FAx1 with 5 to
7 fF on single-fanout carries. The mean-of-neighbours places strung the checker across the four
contexts. Four changes followed, each justified by those paths:

- the RTL registers the request in the checker and selects the operands with copies of that
  register, splits the trial subtraction into two carry-select halves, and takes the ring base
  off the frame address in three parts of at most 12 bits, one a cycle (5 more cycles, 14 more
  flops);
- the new cells are spread by the global placer among the locked 1.0 cells before legalization,
  which shortened the wire by about 22,000 um;
- the new logic is sized and buffered ahead of routing to a 50 ps setup margin, with every 1.0
  cell marked do-not-touch, because 1.0's rounds repair only to zero;
- operand taps are buffered behind the inverters and buffers that 1.0 has on STRIDE and
  RING_SIZE, not only on the registers' outputs, after the walker path from STRIDE lost 16 ps
  through an INVx1 that the ECO had loaded with 10 fF.

The first partial sign-off run after these changes failed equiv on 24 registers: the acknowledge,
state and deadline bits of some contexts and part of the checker's quotient. The patch had
reused 1.0 nets by their names in the old synthesis, and the repair with inverter pairs in 1.0's
flow had left four of those names on the complement of their old function (for example _14165_,
!format[1] in synthesis and format[1] in the layout). The patch now hashes and proves against
the layout's own netlist, and checks itself: every changed or new sink of the patched layout
netlist must give the new synthesis's values on 2,048 random vectors before the patch is
written. That check refused the old patch on 9 sinks. The placed netlist is then proved equal to
the patched RTL, and the next partial run passed equiv, rtl, frozen, slack and every layout
check.

Hanging the new flops on leaf nets near them, at most three on a leaf, removed the nine leaf
buffers from the clock tree and took the latest new flop from 295 to 290 ps of latency at SS.
The skew stays near 33 ps against 19 ps in 1.0, because each of those 36 leaf nets now reaches a
few flops some microns away.

====================================================  =======  =======  =====  ==========
Layout                                                WNS SS   Hold FF  Cells  Removed
====================================================  =======  =======  =====  ==========
mean-of-neighbours places, flops on the nearest leaf  +0.9     +14.5    3,214  1,574
new cells proved equal to old nets reused             -0.8     +18.8    2,117  854
new leaf buffers                                      -198.7   +18.9    2,124  854
registered selection, carry select                    -246.4   +18.9    2,102  862
global placement of the new cells                     -1.6     +15.9    2,102  862
copies of the selection, three-part offset, taps      +2.1     +18.9    2,259  879
repair of the new logic to 50 ps before routing       +45.1    +16.9    2,601  879
patch proved against the layout's netlist             +46.7    +13.7    2,455  879
flops on nearby leaf nets                             +49.8    +14.8    2,543  879
====================================================  =======  =======  =====  ==========

Cells counts the cells that the ECO stage added before 1.0's rounds, which add a few dozen
more, and Removed the dead gates that it swept. No unchanged cell moved or changed size in any
of these layouts.

Sign-off excerpts of the two partial runs::

    before the patch fix:  FAIL  equiv  5 of 6 items passed
                           fail registers: 24 of 10916 registers' next states differ from the
                           synthesised netlist: u_context[0].u_context.ack_reason[0], ...
    after it:              PASS  equiv  6 of 6, rtl 6 of 6, frozen 7 of 7, slack 42 of 42,
                           drc 3 of 3, routing 6 of 6; setup_slack_ns=0.060345
                           hold_slack_ns=0.013149

Not judged in run 11: the bench on the patched RTL (its patch landed later), power and IR drop,
which run the workload on the final netlist, and the ECO's views.
