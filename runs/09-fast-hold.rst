Hold at the fast corner alone
=============================

Run 09 was made by ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
b0bcb45 with build/ empty. It adds an ECO round a mode that repairs hold with the fast corner
alone, to a 12 ps margin, after the rounds with both corners. The round of the functional mode
added delay cells at 139 ends, most of them on the fabric read inputs, and the shift round at 3.

Hold came back as intended, but the electrical check failed at SS in both modes:

::

    FAIL  electrical   11 of 13 items passed, 167 s
          fail slew/func/SS: 6 pins over; worst u_context[2].u_context.backward_limit[27]$_SDFFE_PP0P_/SI 0.367 ns (at most 0.32), input4051/Y 0.3654 ns (at most 0.32)
    SIGNOFF FAIL rds (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The six pins lie on the paths from three scan inputs to the first flops of their chains, whose
port buffers are delay cells (HB1xp67) after hold repair. The shift round at the fast corner
alone had added a delay cell there and could not see the slew at SS, with no slow corner
loaded. The flow's own check of this layout with both corners found the same six pins.

The fix holds the slew limit of the fast rounds at 160 ps, half the slow corner's 320 ps, has
every round repair slew and load before timing, and adds a last functional round with both
corners. Run 10 carries it. A trial of the fix before that run reported no slew or load miss and
a worst hold of 18.9 ps in both modes with the fast corner alone.

==============================  =======================  =======================
Figure                          Run 08                   Run 09
==============================  =======================  =======================
Hold slack func, SS / TT / FF   +21.4 / +11.1 / +2.9     +40.5 / +28.3 / +18.2
Hold slack shift, SS / TT / FF  +21.9 / +16.0 / +7.1     +40.5 / +28.3 / +18.2
Setup slack func, SS / TT / FF  +44.9 / +165.7 / +217.8  +44.9 / +165.3 / +217.1
Setup slack shift, SS           +221.9                   +221.9
Pins over the slew limit at SS  0                        6 (worst 367 ps)
Placed cells                    51,436                   52,347
Static IR drop, VDD / VSS       2.47 / 2.47 %            2.46 / 2.47 %
Verdict                         PASS                     FAIL (electrical)
==============================  =======================  =======================

Run 09 was recorded into ``runs/signoff.csv`` by its own checkout and is not carried into the
project's copy, since it failed.
