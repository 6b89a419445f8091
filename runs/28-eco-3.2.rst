Run 28: ECO 3.2 in metal
========================

The ECO's stages ran on rds_deep as this checkout rebuilds it from commit b9dca74's scripts
(``make DESIGN=rds_deep final``, 3 min 39 s), and then ``make eco2`` (1 min 17 s). The
rebuilt DEF and netlist were byte-identical to run 27's, and the digest check passed with all 40
lines equal to the committed digest of the released layout. The sign-off of ``rds-deep-eco2``
then ran whole on that layout (``signoff run signoff/rds_deep_eco2.toml -j 6``) at commit
5a5ad7b's stages and 433d115's first bench.

Mapping and wiring
------------------

Each context's cone took one spare flop and seven gates (context 1, whose flag_missed has no true
copy in the netlist, an eighth: an inverter), 33 spare cells in all from groups 02, 05, 08, 11,
12, 15, 20, 21 and 23, so 454 stay free. The term reaches aborting and the aborted flag through
their shared set term: an AO22 ORs the abort term into it, and the pins of both flags' gates that
read the set term move to the AO22's output.

=======================================  ============================================
Stage                                    Result
=======================================  ============================================
Connections made                         114
Nets cut at a leaving pin                23 (tie nets, spare clock leaves, set terms)
Stubs onto nets that keep their wiring   36, 0.6 to 105.5 um of wire each
Nets routed whole                        30 (29 new, one set term left without wiring)
Wiring faults                            0 opens, 54 dead ends of cut nets (V4 held)
Rule check of the whole layout           0 violations (the router's own check)
Masks that differ from 3.1's digest      M1, V1, M2, V2, M3, V3, M4
=======================================  ============================================

Synthesis of the patched RTL gives each context one new register, the bit, and its
aborting and aborted flags' cones grow by 5 to 7 cells (``make eco2-cones``, from the two
synthesized netlists). The bit's own cone holds 31 to 34 cells back to the registers, nearly all
of them the decode of a WRITE to BUDGET that the budget register shares, so the patch proper is
the hold multiplexer and the abort term, as the plan counts it.

=======  =================  ===========  ===========
Context  Register           3.1 cells    3.2 cells
=======  =================  ===========  ===========
0        abort_at_deadline  none         33
0        aborting           26           32
0        flag_aborted       26           31
1        abort_at_deadline  none         31
1        aborting           28           35
1        flag_aborted       28           34
2        abort_at_deadline  none         31
2        aborting           29           34
2        flag_aborted       28           33
3        abort_at_deadline  none         34
3        aborting           30           37
3        flag_aborted       29           36
=======  =================  ===========  ===========

Three faults of the first stub routes were found and mended in the scripts before this run:

- A stub that landed beside an existing via on a small gate input found no access point there
  (DRT-0073 on AO32 inputs). Stubs now land on a driver's output or on a register's, inverter's or
  buffer's pin, which have room for a second via.
- The D, SI and SE pins of SDFHx1 and the inputs of XOR2 have M2 shapes, so their nets reach them
  by an M2 wire end with no V1. The cut took those ends for hanging wire and opened nine tie nets.
  The cut now keeps every wire end on a staying pin's M1 or M2 shape and takes the M2 end on a
  leaving pin.
- A cut branch that rises to a frozen V4 via kept a 39 nm M4 piece under it, below the minimum
  area. Such a branch now keeps its wiring below the via and loses only its V1 on the pin.

The stub router's own markers (35 shorts and 35 minimum-area faults on M1, and a few more) lie
where a stub lands on a pin that the scratch database gives to the stub's temporary net while the
held net's via stays on it; spliced into one net they vanish, and the rule check of the spliced
layout finds none.

Sign-off
--------

``rds-deep-eco2`` passed 29 checks and failed two: goals, because the first bench ran the ECO's
tests only in an extra bench top, which the sign-off runs for coverage and mutants alone, so the
overload figures were missing, and record, since runs/signoff.csv had no row for it yet.
Commit 433d115 chains the ECO's tests into the design file's runs; its bench then gave the two
figures (-38,042 and +29,284 cycles).

===============================  ==================  ==================
Figure                           rds-deep 3.1 (27)   rds-deep-eco2 (28)
===============================  ==================  ==================
Cells added, removed, moved      none                0, 0, 0
Cells resized                    none                0
Nets rerouted                    none                85
Frozen check                     none                15 of 15
Setup func SS, TT, FF (ps)       +77.3, +153.3,      +77.5, +154.1,
                                 +195.0              +195.1
Setup shift SS, TT, FF (ps)      +149.6, +437.3,     +149.6, +437.3,
                                 +594.8              +594.7
Hold func SS, TT, FF (ps)        +37.6, +24.8,       +37.6, +24.8,
                                 +16.1               +16.2
Hold shift SS, TT, FF (ps)       +22.9, +16.8,       +23.1, +17.5,
                                 +11.6               +11.7
Power, whole run (mW)            40.55               40.55
Cell power (mW)                  7.54                7.55
Drop, whole run                  1.43 / 1.50 %       1.50 % (worst rail)
Clock skew (ps)                  24.9                24.9
Lines, branches                  99.0, 98.1 %        99.2, 98.3 %
Mutants, default draw            30/30, 19/20        30/30, 19/20
===============================  ==================  ==================

The worst paths through the taken cells (``make eco2-paths``) have at least +293.2 ps of setup at
SS, into the new flops' D from the decoder, and at least +20.2 ps of hold at FF, into a taken
flop's SI from its chain neighbour in shift (context 1, queue[62] to spare_08_flop_0), against
the block's worst hold of +11.7 ps. The new clock stubs carry 33.1 to 37.2 ps of slew at the slow
corner and 18.8 to 22.1 ps at the fast one, in both modes, against the tree's 60 ps limit. The
mutant draws touched no new logic.

.. image:: 28-eco-region.png
   :alt: rds_deep's control area with the 33 taken spare cells coloured by context and the new nets in red

On the same layout, with the chained bench of commit 433d115, two more sign-off runs followed.
The seed-3 mutant draw (``--only mutants --seed 3``) caught 26 of 30 over all modules and 18 of
20 in control logic, at the bars; its survivors are release 3.1's known ones (a group generate
term of the parallel-prefix sums, the unpacker's ``retire_high``, context 1's main gate held
open, ``row_bad``'s own term and context 0's reset in the stitcher's t_valid) and 96, an arm of
the scheduler's queue for a count of one, which the changed context unit brought into the draw. A second DRC draw (``--only drc --seed 5``) passed; with the default draw's windows it puts
25 of the 33 taken cells in a checked window.

Not checked here: the sign-off's DRC runs on 55 of the die's 273 windows, drawn at random, as
for every release, so the rest of the region of the new wiring was checked by the router's rule
check alone.
