Closure and release 1.0
=======================

Run 10 was made by ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
27c3dd4 with build/ empty, on 8 threads in 26 minutes, and recorded into ``runs/signoff.csv``.
It carries the denser M5 grid over the reorder macros (run 08) and the hold rounds at the fast
corner alone with the slew fix (run 09). The release run followed on the same build with
``signoff run signoff/rds.toml --release --out build/signoff/release``, which applies the
release bars: nothing may be open, and the mutant score counts the design's own bench alone.

::

    make signoff:  SIGNOFF PASS rds: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    --release:     SIGNOFF PASS rds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run took 25 minutes. Its report marks the run as a release, found nothing open,
compared every figure with the record of the first run (record, 17 of 17 items), and gave the
same figures.

The project's own checks passed in the same make call: no GDS shape above M7 (the M8 fault case
refused), grid shares, SLVT share, utilization, no router marker, skew and insertion per clock,
the scan shift through all ten chains (the cut chain and the inverted clock-gate enable
refused), the four-state reset check (its fault case refused), and the three proofs of the
surviving mutants (their fault cases giving counterexamples). ``10-signoff-excerpt.txt`` holds
those lines.

=================================  ========================  ========================
Figure                             Run 06                    Run 10
=================================  ========================  ========================
Setup slack func, SS / TT / FF     +38.9 / +153.5 / +204.8   +45.0 / +165.3 / +216.8
Setup slack shift, SS / TT / FF    +100.4 / +471.8 / +676.2  +221.9 / +556.7 / +737.6
Hold slack func, SS / TT / FF      +42.5 / +29.5 / +17.0     +40.5 / +28.3 / +18.2
Hold slack shift, SS / TT / FF     +39.1 / +22.9 / +13.3     +40.5 / +28.3 / +18.2
TNS, every mode and corner         0                         0
Static IR drop, VDD / VSS          2.70 / 2.71 %             2.46 / 2.47 %
Grid share M5 / M6 / M7            8.8 / 18.8 / 20.2 %       9.7 / 18.8 / 20.2 %
Placed cells                       51,838                    52,351
Cell area                          7,832 um2                 7,864 um2
Utilization                        59.3 %                    59.5 %
SLVT share                         3.2 %                     3.1 %
Power at TT                        69.1 mW                   69.1 mW
Clock skew, latency                20.7, 243 ps              19.1, 241 ps
DRC markers in stock-broken rules  28,531                    28,448
Mutants, all and control           28 of 30, 20 of 20        28 of 30, 20 of 20
Verdict                            PASS                      PASS
=================================  ========================  ========================

The worst setup path moved from the walker (+50.5 ps now) to the deadline matrix (+45.0 ps). The
worst hold paths at FF are now scan hops at 18.2 to 18.8 ps, in both modes, and the fabric read
inputs that run 08 left at 2.9 ps keep 21.7 ps.

Worst paths
-----------

``10-paths.rst`` is the output of ``make path-report`` on the signed-off database: the ten worst
setup paths of func at SS and hold paths at FF, the five worst of shift at SS and FF, each with
start and end unit, logic depth, wire share, threshold voltages and skew, and the margin of each
of the plan's four long paths. In brief:

- Func setup at SS: the deadline matrix (u_context[0].deadline to u_sched.later, 28 cells, 11
  RVT and 18 LVT, no SLVT) at +45.0 ps, then nine walker paths from +50.5 to +63.6 ps (stride to
  backward_wrap, frame_row to band_addr and line_addr, last_x0 to col_offset), 32 to 36 cells
  of carry chains. Net delay is under 1.3 % of each, since the wire shows in the drivers'
  delay, and the launch leaf of the gated context clock arrives 42 to 51 ps after the capture.
- Func hold at FF: scan hops from QN to the next SI, 18.2 to 18.8 ps, with 21 to 26 ps of skew
  against them.
- Shift setup at SS: core_rst_n, which in test mode reaches the flops directly, under its 1,250
  ps bound, +221.9 ps at u_live1.write_pointer[8].
- Shift hold at FF: the same scan hops as in func.

==========  ===========  ==========
Long path   Setup at SS  Hold at FF
==========  ===========  ==========
deadline    +45.0        +31.2
walker      +50.5        +28.9
isp_tready  +63.9        +39.2
return      +247.7       +21.7
==========  ===========  ==========

The 256-bit return (mem_rdata into the return registers, the reorder macros and the unpacker)
is not among the worst ten setup paths; its tightest stage keeps 247.7 ps.

A faster speed grade
--------------------

The next 5 % of the period is 62.5 ps. Taken from the slacks above, seven endpoints would miss
at 1,187.5 ps, by up to 17.5 ps: the deadline matrix and six walker paths. isp_tready would keep
about 40 ps, because 65 % of the cut falls on the ISP side of its port. The deadline matrix comes first: its 28 cells
have no SLVT, and swapping the cells of deadline to later to SLVT is worth about 15 to 25 ps
with the SLVT share at 3.1 % of the 32 % allowed. The walker comes second. stride, ring_base,
ring_end and the frame geometry stay fixed for a job, so the wrap bounds and the band address
can take a registered partial sum computed when the job is loaded, which removes about half of
each carry chain. Third, the gated context tree launches these paths 42 to 51 ps after their
capture; balancing it, or skewing the wrap and band registers later, is worth 10 to 20 ps.
Retimed at 1,187.5 ps on the run 06 layout, nine endpoints failed (eight walker, one deadline,
worst -21.8 ps), which these three steps cover. None of this was tried.

Exceptions
----------

``10-exceptions.txt`` is the output of ``make exception-report``: eight exceptions a mode, with
the endpoints each covers (10, 10, 6, 6, 46, 28, 46, 28 in func; 736, 262, 8,592, 8,592, 46,
26, 46, 26 in shift), and no path between two registers of one clock under any of them (21,151
ends within core_clk and 833 within cam_clk in func). The fault-case SDC with a false path
between two core_clk registers was refused.

Hand-off views
--------------

``make views-readback`` on this layout passed (``10-readback.txt``): 760 pins agree in name,
direction, side and layer between abstract, model and DEF, nothing lies above M7, every feed
point lies on a strap of its rail, 760 parent nets routed with no violation and none over the
block, and the faulty abstract was refused. The models agree with the block within 1 ps at
isp_tready, isp_tdata and mem_rdata at every corner. ``10-routed.png`` is the routed layout.

What went unchecked or rests on estimates: the macros' timing and power views are typical only
and they have no layout, so their paths, the power and the drop are estimates; the DRC deck ran
on 52 of the die's 260 windows and left 28,448 markers in rules that stock blocks also break;
the cam_clk setup figure (+644.5 ps) is from the flow's report, since the sign-off record gives
the worst of all clocks.
