Run 21: rds_deep's RTL, first synthesis and outline
===================================================

The fetch engine took its sizes as parameters (IDs, row table, ring slots) and a choice of
exact entry gates, and ``rds_deep`` was written as a wrapper that holds rds at 32 IDs, 32 rows
and 256 slots as ``u_core``. Commit 542e2c5 was the first that compiled and synthesized, with
``make DESIGN=rds_deep synth`` at 1,066.6 ps on the SS libraries.

First synthesis
---------------

The ring's free count missed by 110.4 ps. Its path ran from the read pointer through the read
issue (``read_go``) into both sums of ``ring_free``, which at 256 slots are a bit wider and
follow a deeper compare of the read pointer with the release end. The ID table came next, at
-100.1 ps from ``r_id`` to ``id_slot``: with exact gates every entry's load and gate took the
32-way lookup of the R beat. Commit cd833c4's message gives -156 ps for the
first path. 542e2c5 synthesized again with ``make DESIGN=rds_deep synth`` gives the figures
below, and that earlier figure could not be traced to a commit.

Commit cd833c4 fixed both in the RTL, only at rds_deep's parameters:

- The two-bank ring gives a read's slot back one cycle after the read is issued, from
  ``read_valid``, so ``read_go`` no longer reaches ``ring_free``. This costs about one cycle of
  cover in the unit test below.
- Each ID entry's exact gate takes its write and release terms from its own registers (its
  remaining count and done flag), so the 32-way lookup drives only the reorder macros' pins and
  their gates.

=========================================  =================  =================
Synthesis at 1,066.6 ps, SS                542e2c5            cd833c4
=========================================  =================  =================
Worst slack                                -110.4 ps          +8.6 ps
Worst path                                 read_ptr to        mem_arready to
                                           ring_free          mem_araddr (as rds)
Worst register to register                 -110.4 ps          +55.5 ps (read_ptr)
ID lookup into the ID table or gates       -100.1 ps          +131.0 ps
Total negative slack                       -15,626 ps         0
Cells (14 of them macros)                  50,264             51,049
Registers                                  11,672             11,672
Standard-cell area                         7,336.7 um2        7,424.9 um2
=========================================  =================  =================

The 2 : 1 bank select ahead of the skid registers is not among the 4,000 worst endpoints of
cd833c4, so it has more than 283 ps. Against rds (46,871 cells, 6,847.1 um2 of cells), rds_deep
adds 4,178 cells and 578 um2, mostly the ID and row tables that doubled.

Outline
-------

The floorplan derives the core from the first synthesis: 7,336.7 um2 of cells, 73.4 um2 of
spare cells (1% of them) and 6,179.7 um2 of the 14 macros' outlines at 52% give 26,305 um2, which
at 1.6 : 1 on the row and site grid is a core of 204.498 x 127.710 um and a die of 208.602 x
132.030 um (27,542 um2). The die is fixed in rds_deep's settings, so it does not follow later
netlists. With cd833c4's cells and the 74.2 um2 of spare cells that the stage placed, the start
utilization is 52.4%.

rds against release 2.1
-----------------------

rds's synthesized netlist at cd833c4 is identical, byte for byte, to the one that run 20 built
from release 2.1 (``cmp`` of the two ``build/rds/synth.v``). ``make check-equiv-2.1`` proves the fetch engine at its default
parameters, and rds as ``make synth`` builds it, equal to a29ce28's RTL cycle for cycle at the
ports, with the macros compared at their pins; its fault case, a fetch engine whose late read
credit also reaches the one-bank ring, is found different. rds's final DEF, rebuilt with
``make final THREADS=8``, is identical to run 20's.

Proofs and tests of the new RTL
-------------------------------

============================================  ==========================================
Check                                         Result
============================================  ==========================================
formal-fetch-deep, gate proof at 32/32/256    proved in 256 s, bank fault refused (187 s)
formal-fetch-deep-faults                      read and write faults refused (242, 298 s)
check-equiv-exact                             exact gates equal to 2.1's wide gates
check-fetch-rate-deep                         cover 485 cycles (517.3 ns); tile 1,016 at 375
check-fetch-rate-deep-fault                   bank from the region: data error at row 14
model-deep, 2 IDs and 16 slots in two banks   no error, 2,708,224 states, 144 s
model-deep-fault                              bank from the region: error after 17 steps
make test-deep, twelve runs                   pass in 26.4 s, tile 1,225, 1,224 at 375
============================================  ==========================================

The unit test runs 16 tiles at rds_deep's sizes, since at these latencies the interval between
tiles repeats only every seven tiles. At 117 and 211 cycles a tile takes 648 cycles and at 258
cycles 715.
