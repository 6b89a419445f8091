Run 15: the first layouts at 937.5 MHz in release 1.1's slot
============================================================

The flow took the 2.0 RTL to layouts at 1,066.6 ps (CORE_PERIOD_PS=1066.6, 6
threads), first with the floorplan of 1.x and then in release 1.1's slot, and
sign-off timed each with ``--only slack,electrical,clocks`` on a scratch copy of
signoff/rds_7500.toml. Six layouts decided the flow, A to F. Slack is at SS in ps,
the flow's own figure before sign-off's.

====  =========================================  ======  =========  ======  ===================================
Run   RTL and flow                               Placed  GR, fixed  Final   Sign-off 7500
====  =========================================  ======  =========  ======  ===================================
A     2a08b72, floorplan of 1.x                  -36.6   n/r        n/r     die 194.18 x 123.12 um, not the slot
B     changed RTL in progress, slot floorplan    -2.5    +18.7      +18.0   slack PASS, +27.5, hold +16.2
C     2a08b72, synthesis for area                -2.5    +11.6      +9.8    electrical FAIL: scan_en slew
C2    2a08b72, synthesis for speed               n/r     +20.4      +23.9   electrical FAIL: cam_rst_n buffer
D     f738954                                    +47.1   +64.3      +80.2   slack PASS, +80.9, hold +16.6
F     f738954, final scripts (a5934a8)           +39.8   +77.0      +84.0   slack, electrical, clocks PASS,
                                                                            +81.6, hold +17.6
====  =========================================  ======  =========  ======  ===================================

Run E repeated D with the scan enable's repair and gave byte-identical databases,
so the flow repeats at a fixed thread count.

Causes and fixes
----------------

A: the floorplan sized the die from the netlist's area, so the new netlist gave
another outline and the pin placer other pin places. The outline, every signal pin
(layer, size and place) and the macro places now come from flow/slot.txt, which
scripts/slot_table.py generated from 1.1's final layout, and scripts/check_slot.py
refuses a layout with any difference, naming it. It passes on 1.0's and 1.1's final
layouts and on F's placed and final layouts, and refuses A with 772 differences and
the fault case (isp_tready moved 0.96 um north) with exactly that pin.

C: sign-off failed the slew limit of 320 ps on 24 pins of the scan_en tree, worst
421.6 ps behind an INVx1 that drove 12 inverters. scan_en is held by case analysis
in func, and no repair after placement looked at such trees. The clock tree, global
route and ECO stages now run repair_design with -case_ports.

C2: cam_rst_n drove an AND2 directly, which failed the port buffer rule. Synthesis
had put a buffer behind the port, buffer_ports skips an input whose only load is a
buffer, and setup repair at the clock tree then removed that buffer. Placement now
removes a synthesis buffer that is an input's only load before the port buffers go
in, so every input gets the flow's own buffer.

Clock tree
----------

The tree builder balances the branches behind the contexts' clock gates against
the ungated registers. The clock report now gives each gate's branch against them.

=====================================  ===================  ===================
Figure at SS                           1.1's layout         F
=====================================  ===================  ===================
core_clk skew                          30.8 ps              20.0 ps
context branches against the rest      -0.2 to +5.6 ps      -1.3 to +3.4 ps
walker, worst path                     -116.8 ps            +138.0 ps
walker, lost to the clock              16.0 ps              11.3 ps
deadline, worst path                   -105.5 ps            +354.3 ps
deadline, lost to the clock            29.1 ps              25.8 ps
=====================================  ===================  ===================

The tree gave the walker paths about 5 ps and the skew about 11 ps. The slack comes
from the RTL. What the walker still loses is the 5% derate on the roughly 120 ps of
tree below each context's gate, after pessimism removal.

F in figures
------------

Sign-off at 1,066.6 ps: setup +81.6 ps (isp_tready to u_isp_out.select[2], the port
budget), TT +154.3, FF +192.4, shift +230.6, hold +17.6 ps at FF and +32.6 ps at SS.
At 1,250 ps: +140.3 and +17.6 ps. The walker's worst path is +138.0 ps
(ring_size[0] to forward_wrap[39]) and the fabric return +216.0 ps. Global route
left no overflow and the router no violation. 52,991 cells of 8,074.7 um2,
utilization 53.5% at the start and 60.4% at the end, SLVT 2.1% (1.9% placed), grid
shares 9.7, 18.8 and 20.2%. Sign-off's drop was 2.92% on VDD and 2.76% on VSS at
76.7 mW, worst between u_reorder[0] and u_reorder[1] under the mem_r port buffers.
core_clk insertion at SS 244.1 to 264.1 ps.

.. image:: 15-placed.png
   :alt: run F after detailed placement, with the macros and the power grid

Not run on these layouts: DRC, LVS, antenna, power and equivalence, the hand-off
views and the whole sign-off, which run 16 covers.
