Run 14: the RTL at 937.5 MHz
============================

Run 13's list named the walker's job sums and line step and the deadline compare,
load and miss check. The RTL round changed them at the cause (commit e99ac84), and
synthesis was then mapped for speed (commit f738954). Each variant was synthesized
and placed with the same flow in a scratch folder (the floorplan of that time, sized
from the netlist's area), and the table gives the worst placed slack at SS of each
group of run 13's list, in ps with ideal clocks and no clock credit. Base is the RTL
of release 1.1 and New the changed RTL, and Speed marks synthesis mapped for speed.
Ends below 200 ps counts the context and scheduler endpoints with less slack.

=============================  ======  ======  ============  ===========
Endpoint group                 Base    New     Base, speed   New, speed
=============================  ======  ======  ============  ===========
backward_wrap                  43.0    gone    101.0         gone
sched later                    69.3    > 250   189.7         > 250
band_addr                      81.3    -3.5    97.0          147.1
miss_req, flag_missed          110.5   > 250   118.7         > 250
forward_limit                  48.5    56.3    115.6         159.5
col_offset                     14.8    90.8    99.4          109.3
backward_limit                 85.0    51.5    105.0         132.8
ring_end                       85.9    56.1    104.4         146.9
line_addr                      101.9   16.9    70.5          147.2
desc                           68.7    35.7    145.7         135.5
deadline                       139.3   55.5    178.9         197.4
ack_reason                     83.5    78.2    105.8         187.3
state                          79.9    35.8    75.2          144.9
forward_wrap                   115.5   66.8    188.3         136.5
tiles_done                     172.3   -74.5   86.5          182.1
line_bytes                     94.5    -23.9   119.2         151.9
Ends below 200 ps              813     957     565           290
Cells after placement          49,774  49,391  51,371        49,152
Worst core_clk slack           -2.5    -87.4   16.8          47.1
=============================  ======  ======  ============  ===========

Changes
-------

The job's sums (line bytes, ring end, the frame's offset below the base, the
forward limit and wrap, the backward limit) are registered every cycle from the job
registers. Those change only while the context is idle, so the sums are ready one or
two cycles after START, before the rule checks and the set-up read them, and the
refusals read registered flags. backward_wrap is gone: a backward step adds the
complements of the stride and the forward wrap with a carry in, so both directions
share one plain adder, one wrapped adder and one compare. The step direction is a
register set in the row state from the frame_row compare, and the column's flags and
first pixel are registered when the walker moves to the column. The deadline order
moved into rds_deadline_order, which registers the top bits' difference and
compares of four 10-bit parts and joins them the next cycle. The miss check became
a registered equality of the time count and the deadline. The sums use a
parallel-prefix adder of the package (fast_sum), and the unpacker's shift register
lost its 48 unread bits. The locked bench passes unchanged at both periods with the
same cycle figures (tile 1,225 and 1,249 cycles, START answered in 86 and 87 cycles,
cmd_tready low at most 86, live latency 1).

Diagnosis
---------

Mapped for area, synthesis turned the 40- and 32-bit sums into ripple or OR chains
whatever form the RTL gave them, and from one synthesis to the next the same logic
moved by up to 140 ps (tiles_done 172 against 32 ps), so the default columns
measure the mapping more than the RTL. Mapped for speed, the estimated worst slack
of the whole design went from -142 to -36 ps in synthesis's own report, with fewer
cells after placement. The changed RTL mapped for speed leaves 290 context and
scheduler endpoints below 200 ps against 813, and every group of run 13 above 109
ps at placement. Run 15 takes it to the slot and to sign-off timing.

The picture is the changed RTL mapped for speed after detailed placement, in the
scratch floorplan of that time.

.. image:: 14-placed.png
   :alt: the changed RTL after detailed placement, with the macros and the power grid

Not run here: routing, sign-off, equivalence and mutants, which runs 15 and 16
cover.
