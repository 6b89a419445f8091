Reorder grid
============

Run 08 was made by ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
b22d2ef with build/ empty. It is the first whole run with the denser M5 grid over the reorder
macros.

The drop map of run 06 had both rails' worst nodes at the reorder macros' own supply terminals.
Setting the resistance of one layer at a time to zero in the grid analysis of run 06 showed
where the 2.70 % of VDD went at that node: about 1.6 points in M6 and V6, 1.45 in M7, 0.75 in M5
and V5, 0.2 in M4 and V4 and 0.2 in the followpins. The feed points and the M6 and M7 straps are
shared by the whole die, but each reorder macro was joined by only two M5 straps a rail. The
macros now have a grid of their own with M5 straps every 2.16 um. A strap pair in the channel
between the pairs was not added: the channel already holds two core strap pairs and ran 1.5 mV
below the macros. The analysis with run 06's power gave 2.37 % and 2.44 % before the run.

The verdict was SIGNOFF PASS with 28 checks passed, and the project's own checks passed in the
same make call, the two new ones (check-scan-fault-gate and check-formal) included.

::

    PASS  ir           2 of 2 items passed, 826 s
    drop/VDD  2.472 % (at most 3), 17.3 mV at clkbuf_macro_53304 (108.756, 117.99)
    drop/VSS  2.4661 % (at most 3), 17.3 mV at u_fetch.u_reorder[0].u_macro (101.542, 102.288)
    SIGNOFF PASS rds: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===============================  ========================  ========================
Figure                           Run 06                    Run 08
===============================  ========================  ========================
Static IR drop, VDD / VSS        2.70 / 2.71 %             2.47 / 2.47 %
Grid share M5 / M6 / M7          8.8 / 18.8 / 20.2 %       9.7 / 18.8 / 20.2 %
Setup slack func, SS / TT / FF   +38.9 / +153.5 / +204.8   +44.9 / +165.7 / +217.8
Setup slack shift, SS / TT / FF  +100.4 / +471.8 / +676.2  +221.9 / +556.7 / +737.6
Hold slack func, SS / TT / FF    +42.5 / +29.5 / +17.0     +21.4 / +11.1 / +2.9
Hold slack shift, SS / TT / FF   +39.1 / +22.9 / +13.3     +21.9 / +16.0 / +7.1
Placed cells                     51,838                    51,436
Cell area                        7,832 um2                 7,818 um2
Utilization                      59.3 %                    59.3 %
Power at TT                      69.1 mW                   69.1 mW
Clock skew, latency              20.7, 243 ps              19.1, 241 ps
Verdict                          PASS                      PASS
===============================  ========================  ========================

The worst VDD node moved from the macro to the north end of the reorder channel (a clock buffer
of the macro tree), and the worst VSS node stayed at reorder macro 0.

Hold at FF fell to 2.9 ps in functional mode and 7.1 ps in shift. The worst ends are the fabric
read inputs (mem_rdata, mem_rid, mem_rresp, mem_rvalid; 31 ends under 12 ps) and two scan
inputs. The flow's own report of the same layout gave 16.6 ps for them. Its sessions hold both
corners, and the port budgets then take their reference pin and its latency from a mix of the
two, while sign-off times one corner a session. The layout of this run met every check, but
run 09 repairs hold at the fast corner alone before it is handed off.

The hand-off views of this layout were read back as a parent would (``make views-readback``):
the parent read-back passed, and the timing models agreed with the block within 1 ps at
isp_tready, isp_tdata and mem_rdata.
