Run 20: release 2.1
===================

Release 2.1 is commit a29ce28, taken from a clean checkout with build/ empty. ``make final
THREADS=8`` built the layout in 202 s, and ``make -j3 signoff THREADS=8 SIGNOFF_FLAGS=--record``
then built the hand-off views and read them back, ran the project's own checks, signed the one
layout off against ``rds`` and ``rds-7500`` (recording both in runs/signoff.csv), ran the four
window configurations, split every power figure into groups and measured the idle power. The
release run, ``signoff run signoff/rds_7500.toml --release``, ran on the same build once the
``rds-7500`` run had been recorded, beside the window runs.

Verdicts::

    SIGNOFF PASS rds: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rds-7500: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rds-7500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    (the release run; record 23 of 23)

The four window runs (``--only bench,placement,power,ir,goals``) each gave SIGNOFF PARTIAL with
their five checks passed, the drop goals included::

    rds_tile: SIGNOFF PARTIAL rds-tile (not signed off): 5 passed
    rds_contexts: SIGNOFF PARTIAL rds-contexts (not signed off): 5 passed
    rds_7500_tile: SIGNOFF PARTIAL rds-7500-tile (not signed off): 5 passed
    rds_7500_contexts: SIGNOFF PARTIAL rds-7500-contexts (not signed off): 5 passed

The project's own checks in the same call passed: the GDS layers with the M8 fault case, grid
shares, SLVT share, utilization, router markers, the clock report with every gated branch, the
slot check on the final layout, the scan shift through all ten chains with both fault cases,
the four-state reset check with its fault case, the read-back of both grades' views with the
abstract and SDC fault cases, every formal proof and fault case (the gate proofs of each gated
unit included), the ring-assertion and bench-checker fault cases, the fetch rate with its fault
case, and the power breakdown with its fault case.

Figures
-------

Power is at TT on the workload, with the macros' typical-only views, and is an estimate. The
macro clock-pin column is the part of the macros' views that their clock pins draw.

=====================  ===========  ===========  =========  =========  ============  ============
Grade and window       Power 2.0    Power 2.1    Cells 2.0  Cells 2.1  Drop 2.0 (%)  Drop 2.1 (%)
=====================  ===========  ===========  =========  =========  ============  ============
6400, whole run        69.2 (35.9)  32.6 (6.1)   13.9       7.0        2.56 / 2.44   1.27 / 1.26
6400, tile window      69.6 (35.9)  37.3 (9.1)   14.3       8.7        2.65 / 2.46   1.66 / 1.59
6400, contexts window  69.4 (35.9)  30.7 (4.9)   14.1       6.4        2.53 / 2.44   1.15 / 1.14
7500, whole run        76.7 (41.1)  34.8 (7.2)   16.2       8.2        2.92 / 2.76   1.40 / 1.37
7500, tile window      77.2 (41.1)  40.4 (10.7)  16.7       10.1       3.02 / 2.78   1.86 / 1.75
7500, contexts window  76.9 (41.1)  32.6 (5.8)   16.5       7.4        2.88 / 2.75   1.26 / 1.23
=====================  ===========  ===========  =========  =========  ============  ============

Power is in mW, with the macros' clock pins in parentheses, and the drop is VDD / VSS in % of
0.70 V. Every window's drop goal held: 1.86 % in the 7500 grade's tile window against 2.6 %, and
the 6400 grade's windows below 2.0's.

The split of the 7500 grade's whole run (``make power-breakdown``)::

    macro views (Liberty)                     8.593    24.7 %
      of which clock pins                     7.158    20.6 %
    macro fixed power (specification)        18.000    51.8 %
    clock tree (buffers, inverters, gates)    2.020     5.8 %
    register clock pins                       2.555     7.3 %
    other logic                               3.575    10.3 %
    standard-cell leakage                     0.018     0.1 %
    sum of groups                            34.760   100.0 %
    sign-off power_mw                        34.760
    registers on a gated clock: 9612 of 10856 (88.5 %), behind 103 clock gates
    macro clock pins behind a gate: 18 of 18 (100.0 %)

The macros' clock pins fell from 41.1 to 7.2 mW, the reorder ring's from 20.2 to 6.8 mW, each
live pair's from 7.9 to 0.2 and 0.1 mW and the stitch RAMs' from 5.0 to 0.1 mW. Of the standard
cells, the register clock pins fell from 8.7 to 2.6 mW and the tree from 4.0 to 2.0 mW, while the
other logic rose from 3.5 to 3.6 mW with the hold multiplexers that the gated groups keep.

Idle, with both clocks running after both resets and no traffic (``make power-idle``), the
block takes 21.6 mW at 800 MHz and 22.0 mW at 937.5 MHz (2.0: 64.0 and 70.7 mW), none of it in
the macros' clock pins, and 2.3 and 2.7 mW in the standard cells. The make signoff call first
ran the idle simulation at 10 ns, because it took the core period from the report's period
figure, which in a whole run is the shift mode's; the idle power above was made again on the
same build with the fix of commit 1364fe9, which also corrected the breakdowns' headings.

Timing
------

Setup at SS gained 2.5 ps in both functional grades against 2.0 (+142.8 ps at 800 MHz and
+84.1 ps at 937.5 MHz), and the worst path is again isp_tready into the ISP output register. The
shift mode lost 140.6 ps at SS (+90.0 ps against +230.6 ps), 90.3 ps at TT and 57.7 ps at FF,
more than 20 ps, so its cause is recorded here. The worst shift path is core_rst_n, which the
reset bypass passes straight through in test_mode, to the job sums of context 0, under the
1,066.6 ps crossing bound::

    Startpoint: core_rst_n (input port)
    Endpoint: u_context[0].u_context.forward_wrap[32]$_SDFFE_PP0P_
    Path Group: path delay
      0.5844 ^ _55846_/Y (AND2x2_ASAP7_75t_R)          fan-out 24
      0.6958 ^ rebuffer1937/Y (BUFx3_ASAP7_75t_R)        fan-out 33
      0.8283 ^ rebuffer1934/Y (BUFx2_ASAP7_75t_R)        fan-out 38
      0.9444 ^ u_context[0].u_context.forward_wrap[32]$_SDFFE_PP0P_/D
      1.0345   data required time
      0.0900   slack (MET)

In 2.0 the job sums were plain registers with a synchronous reset, loaded in every cycle. In
2.1 they load on the job gate under a load condition, and the reset now passes the buffer tree
above (fan-outs of 24, 33 and 38) and that condition before it reaches them. The functional mode
does not see the path, since there the reset synchronizer's output launches it.

Hold at FF is +12.1 ps (2.0: +17.6 ps), at a live register file's write address
(u_live1.u_buffer[1].u_macro/waddr_in[6]), the block's thinnest margin. The clock tree's
insertion at SS rose from 248.5 to 296.7 ps, because nearly every register and macro sits
below a gate, and its skew is 22.4 ps (2.0: 19.6 ps) with 27 ps of slew at the sinks.

Clock tree: cost and saving
---------------------------

The tree drives 103 gates (ICGx2), 18 of them on macro clock pins, and each gated branch lies
within -5.5 to +8.6 ps of the ungated registers' mean in the flow's clock report. It cost about
48 ps of insertion and 4,400 cells (57,398 placed against 52,991, with the gates, the hold
multiplexers that gated groups keep and the hold buffers). Its own power at 937.5 MHz fell from
4.02 to 2.02 mW, and the register clock pins from 8.68 to 2.56 mW.

The placed netlist's estimate (``make power-estimate`` on place.odb with the workload's
activity, no clock tree yet) gave 33.1 mW at 937.5 MHz, of which 7.2 mW in the macros' clock
pins, where sign-off on the routed layout gives 34.8 mW.

Not run: power at SS and FF, and the mutant check with seed 3 on this build (run 19 gives it at
the same RTL).

The routed layout of this run:

.. image:: 20-routed.png
   :alt: routed layout of release 2.1 with the ten macros named
