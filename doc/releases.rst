============
RDS releases
============

A release of RDS is one commit of this repository. It rebuilds from its own commit with build/
empty, and one whole run from a clean checkout builds its layouts and signs off each of its
configurations. The record of that run in runs/ gives what the run gave. The README gives the
targets and results of the current release.

=======  =======  =========  ==========================================  ==========================
Release  Commit   Whole run  SIGNOFF PASS, checks passed                 Release run, checks passed
=======  =======  =========  ==========================================  ==========================
3.3      97af92e  31         rds 28, rds-7500 28, rds-deep 28            each of the three 29
3.2      41951fc  29         rds 28, rds-7500 28, rds-deep 28,           rds, rds-7500, rds-deep 29,
                             rds-deep-eco2 30                            rds-deep-eco2 31
3.1      b9dca74  27         rds 28, rds-7500 28, rds-deep 28            each of the three 29
3.0      ac346cb  25         rds 28, rds-7500 28, rds-deep 28            rds-deep 29
2.1      a29ce28  20         rds 28, rds-7500 28                         rds-7500 29
2.0      727b712  16         rds 28, rds-7500 28                         rds-7500 29
1.1      3235fea  12         rds 28, rds-eco1 30                         rds-eco1 31
1.0      27c3dd4  10         rds 28                                      rds 29
=======  =======  =========  ==========================================  ==========================

Every release run followed its whole run on the same build, and every one gave SIGNOFF PASS.
Run 29's window runs and four of its release runs were started again on the same build, after
the first round had run the machine out of memory.

Release 3.3
===========

Release 3.3 mends three faults and lays both levels out again from a clean build. The fetch
engine drops a read beat whose ID's AR has not transferred, which release 3.2 took as that
burst's data (Interface, Fabric read port). The live FIFO's write side clears the values that the
core side reads on the cam_clk edge after cam_up falls, so a cam reset no longer raises a
LIVE_ERROR whatever edge each register takes it on (Plan, Live FIFO handshake). Every stage that
routes or checks a layout read from the LEFs adds the cell obstructions that the DRC deck's V1.S.2
spacing needs. rds_deep is synthesized from the copy of its sources that eco/context.patch,
eco/model.patch and eco/bench.patch make, so the abort at the deadline of release 3.2 is part of
its netlist and layout, and no ECO stands on either level. The outlines, pins, macros, spare
cells and feed points are release 3.1's, and every mask is new.

Its whole run 31 was made by ``make -j6 signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean
checkout of a1eecb1 with build/ empty, and gave SIGNOFF PASS for rds, rds-7500 and rds-deep with
28 checks passed each. The levels' own checks first failed there on inputs that did not yet carry
the mends (the comparison with release 2.1 and two fault cases' sed scripts) and on the missing
rumur, and passed when run again on the same build from commit d899a58. Release 3.3 is commit
97af92e, which adds only the proof of one mutant survivor, run by CI there. No commit after
672c662 changes an input of a layout stage, and run 30 built byte-identical final DEFs from
672c662. The release runs of the three on the same build gave SIGNOFF PASS with 29 checks passed each.

ECO 3.2's stages (flow/eco2_stages.mk, the flow/eco2_* scripts, scripts/digest.mk and the
rds-deep-eco2 configurations) stay in the tree for release 3.2 and run at its commit, 41951fc.
There they route and check the new wiring without the cell obstructions, which the present copies
of flow/eco2_route.tcl and flow/eco2_final.tcl add but which have not run since.

Release 3.2
===========

Release 3.2 is ECO 3.2 on rds_deep, made in metal alone on release 3.1's routed layout: BUDGET
bit 32 (AT_DEADLINE_ABORT) aborts a job at its deadline miss, as an ABORT taken in that cycle
would (Interface, section Abort). The RTL, model and bench of release 3.1 stay as they are, and
the ECO's changes are patches in eco/ that make applies to a copy in build/eco2/src. ``make
signoff`` rebuilds both levels, checks the rebuilt rds_deep against eco/rds_deep_3.1.digest, the
digest of release 3.1's layout, and runs the ECO's stages (flow/eco2_stages.mk) on it: 33 spare
cells take the four contexts' new logic, no cell is added, removed, moved or resized, and only
M1 to M4 and V1 to V3 change. rds and rds-7500 are released again as 3.1 built them.

Its whole run 29, made by ``make -j6 signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean
checkout of 41951fc with build/ empty, gave SIGNOFF PASS for rds, rds-7500 and rds-deep with 28
checks passed each and for rds-deep-eco2 with 30, with the project's own checks of both levels
and of the ECO passing. Run 28 is the ECO's first pass.

Release 3.1
===========

Release 3.1 recovers standard-cell area on both levels with the same function, ports, clock gates
and slot. A register under an exact clock gate, whose enable is its own load condition, now
takes its next value on every gated edge and keeps no hold multiplexer, and rds takes rds_deep's
exact entry enables in the fetch engine. rds's synthesized cells fall from 6,847 to 6,269 um2, so
rds starts at 51.5% of 1.1's slot (2.1: 54.2%), and rds_deep's from 7,425 to 6,737 um2, for which
its outline was derived again at 52% (203.958 x 129.330 um). Each changed unit is proved against
its release 3.0 copy, and the standard cells take 0.7 to 0.9 mW less on the workload.

The area saved at rds is 542 um2 from the multiplexers under exact gates and 37 um2 from the
fetch engine's exact entry enables, and at rds_deep 688 um2 from the multiplexers (run 26). The
complex AO and OA gates lost 553 um2 at rds and the inverters and buffers 103 um2, and the
simple gates gained 81 um2, which take the synchronous reset terms in front of the flops (Plan,
section Area).

Its whole run 27, made by ``make -j6 signoff THREADS=8`` from a clean checkout of b9dca74 with
build/ empty, gave SIGNOFF PASS for ``rds`` (800 MHz, 28 checks passed), ``rds-7500`` (937.5 MHz,
28 passed) and ``rds-deep`` (937.5 MHz, 28 passed), with the project's own checks of both levels
passing in the same call. The release runs of the three on the same build gave SIGNOFF PASS with
29 checks passed each. A first attempt from commit d8d13f1 stopped at rds_deep's power stage,
because the derived outline had moved the reorder pairs off the 0.432 um grid of 3.0's outline
and the router left pin-access violations at two reorder macros. Commit f6451b3 puts them back
on that grid. Runs 26 and 27 record the way there.

Where a margin is more than 10 ps thinner than in the release before, run 27's record gives the
path and its cause: setup at SS in the functional mode at rds (isp_tready into the output
stage), and hold in shift at SS and TT on both levels (a scan input into the first flop of its
chain).

Release 3.0
===========

Release 3.0 adds rds_deep, the deep-ring level for a 7500 part whose fabric returns reads up to
400 ns after the request, and leaves rds as release 2.1 built it. rds_deep holds the tile rate to
485 cycles (517 ns) of fabric latency, where rds holds it to 235 cycles (251 ns).

Its whole run 25, made by ``make -j6 signoff THREADS=8`` from a clean checkout of ac346cb, gave
SIGNOFF PASS for ``rds``, ``rds-7500`` and ``rds-deep`` (28 checks passed each) in one call, and
the release run of ``rds-deep`` on the same build gave SIGNOFF PASS with 29 checks passed. Run
24, from commit 0d043e2, had passed ``rds`` and ``rds-deep`` with rds_deep's release run, but
``rds-7500`` lost one check to a time-out and passed in a second run on the same build. Commit
ac346cb doubles the time-outs of the three whole configurations and otherwise holds 0d043e2's
RTL, flow and constraints. Runs 21 to 25 record the way there.

Releases 2.1 to 1.0
===================

Release 2.1 is rds with its clocks gated in 2.0's slot. Its whole run 20 built the layout with
``make final THREADS=8`` and then ``make -j3 signoff THREADS=8`` from a clean checkout of a29ce28,
and signed the one layout off against ``rds`` and ``rds-7500`` (28 checks passed each). The
release run of ``rds-7500`` passed 29 checks.

Release 2.0 is the 7500 grade in 1.1's slot. Its whole run 16 was made with the same two
commands from a clean checkout of 727b712 and signed the one layout off against ``rds``
(800 MHz) and ``rds-7500`` (937.5 MHz), with 28 checks passed each. The release run of
``rds-7500`` passed 29 checks.

Release 1.1 is an ECO on release 1.0's routed database that adds the ring rules at START. Its
whole run 12, ``make signoff THREADS=8`` from a clean checkout of 3235fea, built release 1.0 and
then the ECO on 1.0's final database, and signed off ``rds`` (28 checks passed) and
``rds-eco1`` (30 passed). The release run of ``rds-eco1`` passed 31 checks.

Release 1.0 is rds at 800 MHz. Its whole run 10, ``make signoff`` from a clean checkout of
27c3dd4, signed off ``rds`` with 28 checks passed, and its release run passed 29.

RTL freeze
==========

Release 3.3 changes rtl/rds_fetch.sv and rtl/rds_live.sv, which the lock no longer holds, and
keeps the rest of rtl/, the model and the benches as release 3.1 left them, and rds_deep's context
unit, model and bench changes stay the patches in eco/. Release 3.2 kept release 3.1's RTL,
model and bench as they are, and ECO 3.2's RTL, model and bench changes are the patches in eco/ as
of commit 41951fc. The RTL of
release 3.1 is frozen at commit b9dca74, which run 27 built. It last changed at commit
37be20c, and rds_deep's derived outline and its die goal joined the configuration at commits
e115469 and f6451b3. The freeze of release 3.0 (commit 0d043e2, RTL last changed at cd833c4) was
lifted for release 3.1 by rds's open start utilization in its slot (Plan, section Area). Release
2.1's RTL was frozen at commit a29ce28, release 2.0's at 727b712 and release 1.0's at 6400e64.
Release 1.1 changed it only by the ECO. Later changes need a reason from a report, a review or a
failing test.

Rebuilding a release
====================

Each release rebuilds from its own commit with build/ empty, and its run records give what that
run gave::

    git checkout 97af92e && make -j6 signoff THREADS=8    # release 3.3, run 31
    git checkout 41951fc && make -j6 signoff THREADS=8    # release 3.2 with ECO 3.2, run 29
    git checkout b9dca74 && make -j6 signoff THREADS=8    # release 3.1, run 27
    git checkout ac346cb && make -j6 signoff THREADS=8    # release 3.0, run 25
    git checkout a29ce28 && make final THREADS=8 && make -j3 signoff THREADS=8    # release 2.1, run 20
    git checkout 727b712 && make final THREADS=8 && make -j3 signoff THREADS=8    # release 2.0, run 16
    git checkout 3235fea && make signoff THREADS=8    # release 1.0 and then ECO 1.1, run 12
    git checkout 27c3dd4 && make signoff THREADS=8    # release 1.0, run 10

The lock check fails at the commits before 3.0, since the lock now also holds rds_deep's limits,
which they lack, and at 1.0's and 1.1's also holds 1.1's bench and model and 2.0's bench top.
Their other checks were not run again.

Make targets
------------

``make signoff`` builds both layouts, their hand-off views and read-back, the project's own
checks, the sign-off runs of ``rds``, ``rds-7500`` and ``rds-deep`` (``SIGNOFF_FLAGS=--record``
records them), the six window runs (``make signoff-windows``), the power breakdown of each
(``make power-breakdown``) with its fault case and each level's idle power (``make
power-idle``). The other targets are these:

===============================  ==================================================================
Target                           Result
===============================  ==================================================================
``make test``                    rds's testbench alone
``make test-deep``               rds_deep's testbench alone
``make model``                   rds's protocol models (outside CI)
``make model-deep``              rds_deep's protocol models (outside CI)
``make final``                   rds's layout to GDS in build/rds
``make DESIGN=rds_deep final``   rds_deep's layout to GDS in build/rds_deep
``make area-report``             the synthesized area of a level per unit and cell class, with its
                                 clock gates' register groups
``make power-estimate``          the power of a placed or routed stage on the workload's activity,
                                 before sign-off
``make path-report``             worst paths, read from a sign-off database afterwards
``make exception-report``        timing exceptions, read from a sign-off database afterwards
``make whatif-timing``           a released layout timed against the 937.5 MHz limits
``make check-equiv-2.1``         each changed unit's netlist against release 2.1, with its fault
                                 case, reading 2.1's RTL from the repository's history
===============================  ==================================================================

``flow/eco_stages.mk`` holds release 1.1's ECO stages (patch, incremental placement and route)
with the release, the ECO's name and its patches as variables, and ``make eco-src``, which writes
the patched copy of the sources that rds_deep is built from. Every layout target takes
``DESIGN=rds`` (the default) or ``DESIGN=rds_deep``.

Hand-off views
--------------

``make final views`` builds rds's views into build/rds/views/, and ``make DESIGN=rds_deep final
views`` rds_deep's into build/rds_deep/views/, from a clean checkout. The views are the GDS, the
scan-inserted netlist, the abstract LEF, one SPEF extracted as sign-off extracts it, a Liberty
timing model for SS, TT and FF in each grade, an SDC for each mode (func, shift), corner and
grade, and the scan chain description. rds_deep's also hold the spare-cell map. The models and
SDCs carry the level and grade in their names (rds_SS_7500.lib, rds_deep_func_SS_7500.sdc). The
seven-layer stack script is ``flow/platform.tcl``.

``make views-readback`` reads the views back as a parent would: the abstract and a model as the
only macro of an empty parent floorplan, and the netlist with each SDC and the SPEF in the
sign-off timer, whose worst slack equals sign-off's at every mode, corner and grade. The
integration notes describe each view, the grades, the pins, supply feed points, port budgets,
clocks, resets, fabric latency cover, scan chains, power and, for rds_deep, what a parent changes
against rds.

Sources
-------

=================  ==================================================================
Folder             Contents
=================  ==================================================================
``rtl/``           the RTL, one module per file, with ``rds_deep.sv`` as rds_deep's top
``model/``         reference model, macro models, protocol models of both levels
``tb/``            rds's testbench
``tests/``         rds_deep's testbench (``tests/deep``), bench additions, unit tests,
                   formal and equivalence proofs, fault cases
``constraints/``   SDC for the functional and scan shift modes, shared by both levels
``flow/``          one script a stage, each level's settings and pin and macro table,
                   make includes of the back end
``scripts/``       the project's own checks and reports
``signoff/``       sign-off configurations, locked limits, pending list when one is open
``doc/``           specification, interface, integration notes, review table, releases
``runs/``          the table of runs and their records
``tools/``         everything that names a particular tool
=================  ==================================================================

Results of releases 2.1 and 3.0
===============================

Figures are sign-off's at 1,066.6 ps from run 20 of commit a29ce28 for release 2.1 (rds-7500) and
from run 25 of commit ac346cb for release 3.0 (rds-deep), with the seed-3 mutant draws of run 19
for 2.1 and run 23 for 3.0, each at the same RTL and bench as its release. Slacks are in ps.
Power is sign-off's at TT on the workload, with the macros' clock-pin share in parentheses, and
like the drop it is an estimate, since the macros' views are typical-only. The specification's
limits are those of the README's table.

====================================  =======================  =======================
Figure                                rds-7500, 2.1            rds-deep, 3.0
====================================  =======================  =======================
core_clk setup at SS, TT, FF, func    +84.1, +152.4, +191.8    +78.0, +158.1, +201.6
Scan shift setup at SS, TT, FF        +90.0, +411.6, +580.0    +34.7, +351.2, +521.9
Hold func at SS, TT, FF               +33.5, +24.8, +12.1      +44.6, +27.1, +13.3
Hold shift at SS, TT, FF              +33.5, +24.8, +12.1      +44.6, +28.3, +15.6
Power, whole run (clock pins)         34.8 mW (7.2)            41.2 mW (7.1)
Standard-cell power, whole run        8.2 mW                   8.2 mW
Power, tile window                    40.4 mW (10.7)           46.8 mW (10.6)
Power, contexts window                32.6 mW (5.8)            39.1 mW (5.8)
Cell power, tile / contexts           10.1 / 7.4 mW            10.2 / 7.5 mW
Power idle, clocks running            22.0 mW (0.0)            28.6 mW (0.0)
Drop VDD / VSS, whole run             1.40 / 1.37 %            1.44 / 1.67 %
Drop VDD / VSS, tile window           1.86 / 1.75 %            1.74 / 2.06 %
Drop VDD / VSS, contexts window       1.26 / 1.22 %            1.32 / 1.52 %
Tile throughput, workload             1,225                    1,225
Tile at 375 cycles (400 ns), bench    not run (ring bound)     1,224
Fabric latency cover, unit test       235 cycles, 251 ns       485 cycles, 517 ns
Unit test tile at 117, 211, 258, 375  not run at these sizes   648, 648, 715, 1,016
Live latency                          1 cycle                  1 cycle
Synthesized cells, cell area          46,861, 6,847 um2        51,566, 7,425 um2
Placed cells, cell area               57,398, 8,428 um2        63,710, 9,223 um2
Spare cells                           none                     531 in 48 groups
Die                                   191.59 x 121.50 um       208.60 x 132.03 um
Utilization, start and final          54.2 % (open), 62.1 %    52.4 %, 59.7 %
SLVT share                            0.8 %                    1.0 %
Grid share M5 / M6 / M7               9.7 / 18.8 / 20.2 %      9.9 / 18.8 / 20.3 %
Clock skew, insertion at SS           22.4 ps, 296.7 ps        32.8 ps, 282.7 ps
Router violations, DRC, overflow      0, 0, 0                  0, 0, 0
Coverage, lines and branches          99.0 %, 95.7 %           99.0 %, 95.3 %
Mutants caught, default draw          26 of 30, 19 of 20       30 of 30, 19 of 20
Mutants caught, seed 3                26 of 30, 18 of 20       26 of 30, 19 of 20
cmd_tready low, longest               86 cycles                86 cycles
====================================  =======================  =======================

At 800 MHz (``rds``) release 2.1 took 32.6 mW and 7.0 mW of cells on the whole run, with setup
at SS of +142.8 ps and idle power of 21.6 mW, where release 3.1 takes 31.7 and 6.2 mW against
goals of 32.58 and 7.02 mW, with +126.3 ps and 21.6 mW (run 27).
