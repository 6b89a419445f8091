Release 2.0
===========

Run 16 was made from a clean checkout of commit 727b712 with build/ empty, by ``make final
THREADS=8`` and then ``make -j3 signoff THREADS=8 SIGNOFF_FLAGS=--record``, in one hour. It
built the layout to GDS at 1,066.6 ps in release 1.1's slot, wrote the hand-off views of both
grades and read them back, ran the project's own checks, and signed off the one layout against
``rds`` (800 MHz) and then ``rds-7500`` (937.5 MHz). The rows of both configurations were
recorded into ``runs/signoff.csv``. The release run followed on the same build with ``signoff
run signoff/rds_7500.toml --release``, which applies the release bars and compares every
figure with that record; ``16-release-excerpt.txt`` holds its lines. It took 26 minutes and
passed record with 22 of 22 items.

::

    make signoff:  SIGNOFF PASS rds: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
                   SIGNOFF PASS rds-7500: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    --release:     SIGNOFF PASS rds-7500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks passed in the same call: no GDS shape above M7 (the M8 fault case
refused), grid shares, SLVT share 2.1 %, utilization 60.4 %, no router marker, skew and
insertion per clock and per clock gate, the slot check on the final layout (pins, macros and
outline equal to 1.1's), the scan shift through all ten chains with its two fault cases, the
four-state reset check with its fault case, the read-back of both grades' views (the faulty
abstract and the SDC that does not stand alone refused), the formal proofs with their fault
cases (the long context gate fault case among them), the ring assertion's and the reset
checker's fault cases, and the fetch engine's rate at 117, 211, 223 and 258 cycles of fabric
latency with its fault case. ``16-signoff-excerpt.txt`` holds those lines.

Two attempts stopped before this run, both in the make files and scripts rather than the
design. At commit 7d93300 a parallel make asked for the seven-layer set-up's layers.map before
the script that writes it had run, so commit ee863cb names it as that script's output. At ee863cb
the read-back stopped on a driver pin that the 2.0 netlist leaves open (STA-2204), which the
annotation check took for a net; commit 727b712 passes such a pin. Both attempts built the same
final layout as run 16, byte for byte.

===================================  ===========================  ==========================================
Figure                               1.1, run 12 (run 13 for      2.0, run 16
                                     the 7500 grade)
===================================  ===========================  ==========================================
Setup func, SS / TT / FF, 6400       +61.1 / +169.5 / +220.5      +140.3 / +213.0 / +251.0
Setup func, SS / TT / FF, 7500       -116.8 / +110.9 / +161.9     +81.6 / +154.3 / +192.4
Setup shift, SS / TT / FF            +232.2 / +561.9 / +733.8     +230.6 / +501.9 / +637.7
Hold, SS / TT / FF (both modes)      +40.9 / +24.8 / +14.0        +32.6 / +28.4 / +17.6
TNS, every mode and corner           0 (-16.73 ns, 7500 SS)       0
Static IR drop, VDD / VSS            2.46 / 2.47 %                2.56 / 2.44 % (6400), 2.92 / 2.76 % (7500)
Power at TT                          69.2 mW                      69.2 mW (6400), 76.7 mW (7500)
Placed cells, cell area              54,179, 8,060 um2            52,991, 8,075 um2
Synthesized cells                    44,023                       45,165
Utilization, SLVT share              60.4 %, 3.5 %                60.4 %, 2.1 %
Clock skew, latency at SS            31.3, 243 ps                 19.6, 248 ps
Coverage, lines and branches         99.0 / 98.8 %                99.0 / 98.9 %
Mutants, default draw                27 of 30, 20 of 20           26 of 30, 19 of 20
Router markers, DRC, LVS             0, 0, pass                   0, 0, pass
===================================  ===========================  ==========================================

Worst paths
-----------

The long-path classes of the plan at SS, func setup, in ps, with 1.1's layout timed at 1,066.6 ps
by run 13 beside 2.0's:

==========  ===========  ==========================================================  =========
Class       1.1 at 7500  2.0 at 7500, worst path                                     2.0
==========  ===========  ==========================================================  =========
walker      -116.8       u_context[2] ring_size[0] to forward_wrap[39]               +138.0
deadline    -105.5       u_sched.time_now[25] to u_context[0] deadline[36]           +194.1
isp_tready  +13.1        isp_tready to u_isp_out.select[2]                           +81.6
return      +70.3        mem_rdata[239] to u_fetch.r_data[239]                       +216.0
==========  ===========  ==========================================================  =========

The worst endpoints are now all isp_tready's loads in the output stage (+81.6 to +92.3 ps),
then the ring checker's remainder (+93.9 ps, 18 cells). ``16-paths.rst`` gives the ten worst
paths of each mode and check, generated by scripts/path_report.py. The deadline compare itself,
into u_sched.u_order, keeps +354 ps; its worst path is now the deadline load. Hold's worst
endpoints are scan hops at FF (+17.6 ps).

.. image:: 16-routed.png
   :alt: the routed layout of release 2.0 at 0.2 um a pixel

Not covered by this run: the formal proofs of the surviving mutants are the project's own and
run in make signoff, and the DRC deck ran on 52 of the die's 260 windows, as in every run.
