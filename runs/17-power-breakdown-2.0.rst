Run 17: release 2.0's power and drop by group
=============================================

Release 2.0's signed-off layout (run 16, a clean checkout of commit 727b712) was measured on
the workload's activity at both grades, over the whole run and over its two busiest windows.
The sign-off command gave each figure: the whole runs are run 16's own, and the windows are
``signoff run --only power,ir`` with the window configurations of commit 8eaf8c8 on run 16's
build (signoff/rds_tile.toml, rds_contexts.toml, rds_7500_tile.toml and rds_7500_contexts.toml).
``make power-breakdown`` then split each sign-off figure into groups, and ``make power-idle``
measured the block with its clocks running and no traffic. This record is the work list of
release 2.1, and it lifts release 2.0's RTL freeze for that job.

The windows are fixed in ns by the workload, whose cycles are the same in every release. The
tile window runs from the first ISP beat of the single-context job to the last beat of its
eighth tile (527 to 12,789 ns at 800 MHz, 456 to 10,913 ns at 937.5 MHz), and the contexts
window from the first ISP beat of the all-context phase to its last (12,859 to 40,666 ns and
10,981 to 34,733 ns). They were read from a simulation of the workload run on the RTL.

Every power and drop figure rests on the macros' typical-only abstract views and is an
estimate. Power is at TT, as sign-off computes it: the kit's Liberty power plus the
specification's 1.5 mW a register file and 3 mW a RAM (the fixed power).

Breakdown
---------

The register clock-pin share is the registers' internal power in a second report with the
same activity on the clock network and every other net quiet. The groups add up to sign-off's
power_mw within 0.001 mW in every run. The idle rows come from the project's own run of the
final netlist through both resets and 4,000 idle core_clk cycles with every input held.

==========================  ======  ==========  ==========  =====  ==========  =====  =======  ======  =====  =====
Run                         Total   Macro       Macro rest  Clock  Register    Other  Cell     Cells   VDD    VSS
                                    clock pins  and fixed   tree   clock pins  logic  leakage          drop   drop
==========================  ======  ==========  ==========  =====  ==========  =====  =======  ======  =====  =====
800 MHz, whole run          69.181  35.864      19.39       3.456  7.444       3.001  0.024    13.925  2.563  2.444
800 MHz, tile window        69.569  35.863      19.44       3.173  6.876       4.191  0.026    14.266  2.645  2.462
800 MHz, contexts window    69.365  35.863      19.37       3.632  7.918       2.554  0.025    14.128  2.532  2.440
937.5 MHz, whole run        76.709  41.064      19.41       4.020  8.681       3.511  0.024    16.235  2.919  2.756
937.5 MHz, tile window      77.180  41.064      19.47       3.690  8.017       4.918  0.026    16.651  3.017  2.777
937.5 MHz, contexts window  76.928  41.064      19.39       4.225  9.232       2.993  0.025    16.475  2.884  2.751
800 MHz, idle               64.039  35.863      19.29       2.680  6.100       0.080  0.027    8.888   n/a    n/a
937.5 MHz, idle             70.686  41.064      19.29       3.111  7.106       0.088  0.027    10.332  n/a    n/a
==========================  ======  ==========  ==========  =====  ==========  =====  =======  ======  =====  =====

Power is in mW and drop in % of 0.70 V. Macro rest and fixed is the macros' views less their
clock pins, plus the fixed 18 mW. Cells is the standard-cell power (sign-off's power_mw less
macro_power_mw), the figure that release 2.1's cell target bounds.

The macros' clock pins are over half of the block's power at every grade and in every window,
and they do not depend on traffic: the views charge 1.345 pJ on every edge of every clock pin.
At 937.5 MHz the four reorder register files take 20.19 mW, each live pair 7.92 mW and the two
stitch RAMs 5.05 mW. Idle, with no job and no live traffic, the block takes 70.7 mW at 937.5
MHz, already above the 6400 part's 69.2 mW on its busiest work.

Of 10,856 registers, 4,452 (41 %) sit behind the seven clock gates of release 2.0 (one a
context, one a live read side, the unpacker window), and no macro clock pin does. The 6,404
ungated registers take 6.70 of the 8.68 mW of register clock-pin power at 937.5 MHz, and the
largest of them are the output stage's queues (822 flops, 0.97 mW in sign-off's instance
power), the fetch skid entries (768, 0.87 mW), the stitcher's queue (548, 0.65 mW), the
response queue (512, 0.58 mW), the fetch row table (336, 0.36 mW) and the fabric return
register (256, 0.35 mW). A context gate is open whenever its context has a job, so its 857
registers cost as much as ungated ones while the context runs (0.96 mW for context 0 in the
tile window).

Drop
----

The tile window is the busiest at both grades, because it adds the unpacker and stitcher's
data activity to the same macro and clock power. At 937.5 MHz its VDD drop is 3.017 %, above the
3 % limit, so release 2.0 meets the limit over the whole run (2.919 %) but not while it tiles.
The worst node is the same in every run: VDD at (108.54, 118.53) um, 2.8 um from reorder macro
0 at the buffer that clocks it, and VSS on reorder macro 0 itself.

::

    rail    drop mV  drop %     x um     y um  unit        nearest macro (um)                    worst node
    VDD       21.12   3.017   108.54   118.53  u_fetch     u_fetch.u_reorder[0].u_macro (2.8)    clkbuf_macro_54970
    VSS       19.44   2.777   101.54   102.29  u_fetch     u_fetch.u_reorder[0].u_macro (0.0)    u_fetch.u_reorder[0].u_macro

Work list
---------

1. Macro clock gates: 41.1 mW at 937.5 MHz on pins that are idle in most cycles, and the current
   under the drop's hot spot.
2. Register gates on the ungated queues, skid, tables and data registers, and finer gates inside
   the contexts: up to 6.7 mW of register clock-pin power and the clock buffers below them.
3. The clock tree itself (4.0 mW), whose buffers stop below a closed gate.
4. Leakage is 0.03 mW at TT and gives nothing at this corner; sizing saves switching and internal
   power of the other logic (3.5 mW).

Not run: power at SS or FF, and any figure of release 2.1.
