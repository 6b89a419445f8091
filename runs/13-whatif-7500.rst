Run 13: release 1.1 timed at 937.5 MHz
======================================

Release 1.1's routed layout (commit 3235fea, run 12's build) was timed by the sign-off command
against the 937.5 MHz limits before any RTL change: ``make whatif-timing`` with WHATIF_LAYOUT at
that build's ECO database, which runs ``signoff run --only timing`` on a copy of
signoff/rds_7500.toml pointed at the layout, then the path report of the 2,500 worst setup
endpoints and scripts/endpoint_groups.py on them. The first reading ran the same commands by
hand, and the target, run later on the same layout, repeated every figure. The core period is 1,066.6 ps, setup
uncertainty 32.0 ps and the crossing bounds 1,066.6 ps. Nothing else was run on this layout.

Of the 42 slack items, only setup in func at SS fails: WNS -116.8 ps, 409 of 22,750 endpoints,
TNS -16.73 ns. Setup at TT and FF, shift at every corner (its reset paths keep +48 ps under the
shorter crossing bound) and hold at every corner pass.

::

    FAIL  slack        41 of 42 items passed, 295 s
            fail setup/func/SS: -0.11678 ns (at least 0), u_context[1].u_context.stride[0]$_SDFFE_PP0P_/QN
            to u_context[1].u_context.backward_wrap[39]$_SDFFE_PP0P_/D; 409 of 22750 endpoints miss, by
            16.73 ns in all

Failing endpoints
-----------------

The grouping counts 408 endpoints, since the 409th misses by less than 0.05 ps and the path
report prints it as -0.0 (a line_addr endpoint of context 0). Every failing endpoint is in a
context (404) or the scheduler (4), in two of the plan's long-path
classes: the walker (374) and the deadline (34). The ISP return and isp_tready paths pass.

=========  ==============================  =====  ======  =========  ========================  =====  ====  =====
Unit       Endpoint register               Ends   Worst   Total      Start of the worst path   Cells  Data  Skew
=========  ==============================  =====  ======  =========  ========================  =====  ====  =====
context    backward_wrap                   40     -116.8  -2,435.5   stride                    36     1118  -45.8
sched      later                           4      -105.5  -266.8     context deadline          28     1087  -39.9
context    band_addr                       107    -102.4  -3,995.8   frame_row                 33     1086  -49.1
context    miss_req                        4      -99.1   -264.6     deadline                  34     1083  -51.7
context    forward_limit                   66     -98.3   -3,338.3   stride                    37     1091  -51.5
context    col_offset                      19     -98.3   -1,015.2   last_x0                   34     1083  -50.5
context    backward_limit                  19     -90.9   -769.5     stride                    30     1106  -32.6
context    ring_end                        19     -89.2   -750.5     stride                    30     1093  -32.8
context    flag_missed                     4      -83.2   -244.1     sched time_now            30     1043  -49.1
context    line_addr                       68     -80.5   -2,084.7   bottom_row                33     1071  -43.2
context    desc                            23     -70.3   -824.1     line_addr                 33     1059  -46.1
context    deadline                        22     -52.4   -466.8     sched time_now            29     1013  -49.7
context    ack_reason                      1      -45.0   -45.0      ring_end                  31     1040  -46.8
context    state                           9      -40.9   -213.9     frame_addr                30     1043  -45.8
context    forward_wrap                    3      -11.9   -18.9      stride                    37     1005  -43.9
=========  ==============================  =====  ======  =========  ========================  =====  ====  =====

Times are in ps. Cells is the length of the worst path's data path, Data its delay from the
launching clock pin, and Skew the capture latency minus the launch latency before pessimism
removal.

Diagnosis
---------

The walker's job constants (backward_wrap, forward_limit, backward_limit, ring_end,
forward_wrap) are single 40-bit subtractions and sums formed in one cycle of the job's set-up,
30 to 37 cells deep, the depth of a ripple carry. band_addr, line_addr and desc take the line
address through the step that the frame_row compare selects, and col_offset the tile column
from last_x0, in the same cycle as the compare. The deadline class holds the scheduler's
40-bit earliest-deadline compare (later, 28 cells of an OA222 comparator chain), the deadline
load (time_now plus the budget) and the miss check (time_now minus the deadline, into miss_req
and flag_missed). The launch clocks of all of them arrive 33 to 52 ps after the capture clocks,
on the contexts' gated branches, which the tree can give back only in part.

Passing endpoints with less than 60 ps are near misses, since a new layout moves them by tens
of ps: the same walker and deadline registers, the isp_tready loads in u_isp_out (+13.1 ps at
live1_served, +20 to +53 ps at read_ptr, select, isp_tdata, boundary, isp_tuser, isp_tid),
the ISP data outputs (+23.9 ps), the ring checker's pass flag (+15.6 ps) and tiles_done
(+56.0 ps).

This table is the RTL work list of release 2.0: the walker constants in two registered halves
while the ring check holds their operands, the step compare a cycle ahead, the deadline compare
over two cycles at full width, the deadline load and the miss check, with isp_tready kept to
its output enables and the scheduler's pop.

The timed layout is release 1.1's, whose ECO region run 12's picture shows.

.. image:: 12-eco-region.png
   :alt: release 1.1's layout with the ECO's cells marked

The 20 worst paths
------------------

The tables below are generated by scripts/path_report.py from the rows of scripts/path_report.tcl.

Times are in ps. Cells counts the cells of the data path after the launching register, and
Logic the same without buffers and inverters. Wire is the share of net delay in the data path
delay, which counts from the launching clock pin (from the pin for a port). R/L/SL counts the
threshold voltages of the data path's cells and the launching register. Skew is the capture
clock latency minus the launch latency, before reconvergence pessimism removal.

func setup at SS, 20 worst of 409 failing endpoints
---------------------------------------------------

===  ======  =====  ====================================  ============  ===========================================  ============  =====  =====  =========  ====  =======  =====  ========
#    Slack   Check  Start                                 Unit          End                                          Unit          Cells  Logic  Data (ps)  Wire  R/L/SL   Skew   Path
===  ======  =====  ====================================  ============  ===========================================  ============  =====  =====  =========  ====  =======  =====  ========
1    -116.8  setup  u_context[1].u_context.stride[0]      u_context[1]  u_context[1].u_context.backward_wrap[39]/D   u_context[1]  36     32     1117.7     0.4%  0/14/23  -45.8  walker
2    -111.5  setup  u_context[1].u_context.stride[0]      u_context[1]  u_context[1].u_context.backward_wrap[38]/D   u_context[1]  35     32     1101.0     0.4%  0/15/21  -45.8  walker
3    -107.1  setup  u_context[2].u_context.stride[0]      u_context[2]  u_context[2].u_context.backward_wrap[39]/D   u_context[2]  37     30     1113.2     0.5%  5/12/21  -42.2  walker
4    -105.9  setup  u_context[0].u_context.ring_size[0]   u_context[0]  u_context[0].u_context.backward_wrap[36]/D   u_context[0]  34     32     1087.0     0.4%  5/16/14  -50.7  walker
5    -105.5  setup  u_context[0].u_context.deadline[1]    u_context[0]  u_sched.later[2]/D                           u_sched       28     23     1087.1     0.3%  10/19/0  -39.9  deadline
6    -103.5  setup  u_context[3].u_context.stride[0]      u_context[3]  u_context[3].u_context.backward_wrap[39]/D   u_context[3]  43     35     1121.2     0.5%  1/4/39   -42.4  walker
7    -102.4  setup  u_context[2].u_context.frame_row[12]  u_context[2]  u_context[2].u_context.band_addr[24]/D       u_context[2]  33     26     1086.4     0.5%  0/18/16  -49.1  walker
8    -101.9  setup  u_context[2].u_context.stride[0]      u_context[2]  u_context[2].u_context.backward_wrap[38]/D   u_context[2]  36     30     1096.3     0.5%  5/13/19  -42.3  walker
9    -100.8  setup  u_context[0].u_context.ring_size[0]   u_context[0]  u_context[0].u_context.backward_wrap[39]/D   u_context[0]  34     31     1093.0     0.4%  5/15/15  -50.8  walker
10   -100.4  setup  u_context[3].u_context.stride[0]      u_context[3]  u_context[3].u_context.backward_wrap[38]/D   u_context[3]  42     35     1106.8     0.5%  1/5/37   -42.4  walker
11   -99.1   setup  u_context[0].u_context.deadline[0]    u_context[0]  u_context[0].u_context.miss_req/D            u_context[0]  34     29     1082.5     0.2%  2/8/25   -51.7  deadline
12   -98.3   setup  u_context[0].u_context.stride[0]      u_context[0]  u_context[0].u_context.forward_limit[34]/D   u_context[0]  37     31     1090.8     0.5%  0/6/32   -51.5  walker
13   -98.3   setup  u_context[1].u_context.last_x0[4]     u_context[1]  u_context[1].u_context.col_offset[17]/D      u_context[1]  34     27     1083.4     0.3%  5/18/12  -50.5  walker
14   -98.2   setup  u_context[0].u_context.frame_row[15]  u_context[0]  u_context[0].u_context.band_addr[35]/D       u_context[0]  38     30     1083.1     0.9%  0/12/27  -47.6  walker
15   -95.3   setup  u_context[2].u_context.frame_row[12]  u_context[2]  u_context[2].u_context.band_addr[38]/D       u_context[2]  38     28     1093.4     0.6%  0/20/19  -48.2  walker
16   -94.0   setup  u_context[1].u_context.frame_row[7]   u_context[1]  u_context[1].u_context.band_addr[38]/D       u_context[1]  34     28     1088.7     1.0%  3/14/18  -42.5  walker
17   -93.7   setup  u_context[0].u_context.ring_size[0]   u_context[0]  u_context[0].u_context.backward_wrap[38]/D   u_context[0]  34     31     1086.2     0.4%  5/15/15  -50.8  walker
18   -93.0   setup  u_context[1].u_context.stride[0]      u_context[1]  u_context[1].u_context.backward_wrap[37]/D   u_context[1]  34     31     1077.2     0.4%  0/15/20  -45.7  walker
19   -92.5   setup  u_context[0].u_context.x0[7]          u_context[0]  u_context[0].u_context.col_offset[17]/D      u_context[0]  27     25     1085.1     0.3%  2/16/10  -43.6  walker
20   -91.6   setup  u_context[0].u_context.frame_row[15]  u_context[0]  u_context[0].u_context.band_addr[37]/D       u_context[0]  38     31     1075.6     1.0%  0/14/25  -48.0  walker
===  ======  =====  ====================================  ============  ===========================================  ============  =====  =====  =========  ====  =======  =====  ========

Margin of the long paths
------------------------

==========  ====  =====  ======  ===========  ==================================  ==========================================
Path        Mode  Check  Corner  Worst slack  Start                               End
==========  ====  =====  ======  ===========  ==================================  ==========================================
isp_tready  func  setup  SS      13.1         isp_tready                          u_isp_out.live1_served/D
return      func  setup  SS      70.3         u_fetch.r_id[0]                     u_fetch.id_slot[5][6]/D
walker      func  setup  SS      -116.8       u_context[1].u_context.stride[0]    u_context[1].u_context.backward_wrap[39]/D
deadline    func  setup  SS      -105.5       u_context[0].u_context.deadline[1]  u_sched.later[2]/D
==========  ====  =====  ======  ===========  ==================================  ==========================================
