Run 18: the first gated layout
==============================

The gated RTL of commit 595e844 (every macro clock pin behind its own gate, 78 register-group
gates) was taken through the flow with the gated tree and the sizing stage, ``make final
THREADS=8`` at merge 46bc330, and signed off against ``rds-7500`` in a whole run, with the tile
window beside it (``signoff run signoff/rds_7500_tile.toml --only bench,placement,power,ir,goals``).
The 800 MHz grade was not run on this layout.

Every power figure rests on the macros' typical-only views and is an estimate. The split into
groups was not run on this layout, so the macros' clock-pin share is given only as the macro
line, views and fixed power together (18 mW of it fixed).

=================================  =================  ===============
Figure at 937.5 MHz                2.0 (runs 16, 17)  Run 18
=================================  =================  ===============
Power, whole run                   76.7 mW            34.7 mW
Macro views and fixed power        60.5 mW            26.6 mW
Standard cells                     16.2 mW            8.1 mW
Drop, whole run                    2.919 %            1.365 %
Power, tile window                 77.2 mW            40.3 mW
Drop, tile window                  3.017 %            1.813 %
Setup at SS, func                  +81.6 ps           +78.8 ps
Hold at FF                         +17.6 ps           +14.4 ps
Synthesized cells                  45,165             46,797
=================================  =================  ===============

Power, drop, goals, timing, routing, DRC, LVS, clocks and the bench passed. Four checks failed::

    ERROR rtl          0 of 1 items passed, 122 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...
    FAIL  crossings    10 of 11 items passed, 354 s
            fail unlisted/shift: 5 crossings with no [[crossing]] entry: cmd_tvalid (asynchronous) to
            u_cmd.u_word_gate.u_icg.ENA (core_clk), live0_tvalid (asynchronous) to u_live0.u_in_gate.u_icg.ENA ...
    FAIL  mutants      1 of 2 items passed, 1628 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
            note: survivors were not tried for equivalence: ... a cell that cannot be modelled, $mem_v2

The queues, tables and skid entries were unpacked arrays whose entries each load on a gate of
their own, so the RTL read as 16 memories with a write clock for each entry, which the RTL
check's Yosys run could not map and the mutants' equivalence proofs could not model. They are
packed arrays since commit dc88c92, which the RTL check then passed. In the shift mode the inputs
have no input delay, and five gates take their enable straight from a valid or ready pin; scan_en
holds every gate open there, so the crossings are listed for the shift mode with that reason
(commits 13e848f and 24cfc32, after a later enable of the AR output gate left mem_arready out).
The record check failed because runs/signoff.csv holds 2.0's figures.

The flow's own runs on the way (the tree's gate size and leaf sizes, the hold guard before
routing and the sizing stage's margin) are summarized in the settings' comments: ICGx2 gates gave
19.2 ps of skew where ICGx1 gave 26.2 ps, leaves of 40 registers within 45 um took 895 clock
cells, a hold buffer placed before routing on isp_tready's fan-out had cost every isp_tready path
24 ps until a 70 ps setup guard kept it off, and the sizing moved 2,988 cells (1,663 to a slower
threshold) for about 0.3 mW.
