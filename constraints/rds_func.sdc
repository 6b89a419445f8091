# the grade's period in ps comes from the configuration's mode variables
set core_period $::env(CORE_PERIOD_PS)
set cam_period 1876.0
# one layout serves both grades, so every crossing bound takes the faster grade's period
set crossing_bound 1066.6

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# cam_clk
create_clock -name cam_clk -period $cam_period [get_ports cam_clk]
set_clock_uncertainty -setup [expr {0.03 * $cam_period}] [get_clocks cam_clk]
set_clock_uncertainty -hold 8.0 [get_clocks cam_clk]

# functional mode: every scan flop takes its data input and the clock gates their enables
set_case_analysis 0 [get_ports scan_en]
# functional mode: the reset synchronizers drive both resets
set_case_analysis 0 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]
set_load 10.0 [get_ports {isp_tvalid isp_tdata[*] isp_tid[*] isp_tuser[*] isp_tlast}]

# on-chip variation; the macros have a typical view only, so they take twice the margin
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set cam_edge [at_mean_arrival cam_clk]

# command stream, south
set cmd_inputs [get_ports {cmd_tvalid cmd_tdata[*] cmd_tlast cmd_rsp_tready}]
set cmd_outputs [get_ports {cmd_tready cmd_rsp_tvalid cmd_rsp_tdata[*] cmd_rsp_tlast cmd_irq}]
set_input_delay {*}$core_edge -max [expr {0.40 * $core_period}] $cmd_inputs
set_input_delay {*}$core_edge -min 0.0 $cmd_inputs
set_output_delay {*}$core_edge -max [expr {0.40 * $core_period}] $cmd_outputs
set_output_delay {*}$core_edge -min 0.0 $cmd_outputs

# fabric read, north
set mem_inputs [get_ports {mem_arready mem_rvalid mem_rdata[*] mem_rid[*] mem_rresp[*] mem_rlast}]
set mem_outputs [get_ports {mem_arvalid mem_araddr[*] mem_arlen[*] mem_arsize[*] mem_arburst[*] mem_arid[*] mem_rready}]
set_input_delay {*}$core_edge -max [expr {0.50 * $core_period}] $mem_inputs
set_input_delay {*}$core_edge -min 0.0 $mem_inputs
set_output_delay {*}$core_edge -max [expr {0.45 * $core_period}] $mem_outputs
set_output_delay {*}$core_edge -min 0.0 $mem_outputs

# live inputs, west
set live_inputs [get_ports {live0_tvalid live0_tdata[*] live0_tlast live0_tuser live1_tvalid live1_tdata[*] live1_tlast live1_tuser}]
set live_outputs [get_ports {live0_tready live1_tready}]
set_input_delay {*}$cam_edge -max [expr {0.45 * $cam_period}] $live_inputs
set_input_delay {*}$cam_edge -min 0.0 $live_inputs
set_output_delay {*}$cam_edge -max [expr {0.40 * $cam_period}] $live_outputs
set_output_delay {*}$cam_edge -min 0.0 $live_outputs

# isp output, east
set isp_inputs [get_ports isp_tready]
set isp_outputs [get_ports {isp_tvalid isp_tdata[*] isp_tid[*] isp_tuser[*] isp_tlast}]
set_input_delay {*}$core_edge -max [expr {0.65 * $core_period}] $isp_inputs
set_input_delay {*}$core_edge -min 0.0 $isp_inputs
set_output_delay {*}$core_edge -max [expr {0.65 * $core_period}] $isp_outputs
set_output_delay {*}$core_edge -min 0.0 $isp_outputs

# scan ports
# they carry test data only in shift mode, whose constraints time them, so here they keep only a
# crossing bound from and to their pins
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_max_delay $crossing_bound -ignore_clock_latency -from $scan_inputs
# the same bound to the scan outputs
set_max_delay $crossing_bound -ignore_clock_latency -to $scan_outputs

# resets
# both resets are asserted asynchronously and released through rds_reset_sync, so each input is
# anchored to the clock of its synchronizer and held to the crossing bound
set reset_inputs [get_ports {core_rst_n cam_rst_n}]
set_input_delay {*}$core_edge 0.0 [get_ports core_rst_n]
set_input_delay {*}$cam_edge 0.0 [get_ports cam_rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
# the release is synchronized in each domain, so the asynchronous inputs have no hold relation
set_false_path -hold -from $reset_inputs

# clock crossings
# the live write pointers, the live-error toggles and cam_up pass rds_sync into core_clk, and the
# line marks are read only under a synchronized pointer, so these paths are held to the crossing bound
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cam_clk] -to [get_clocks core_clk]
# the live read pointers, the line-mark read pointers and core_clr pass rds_sync into cam_clk
# under the same bound, which also covers core_rst_n into the cam reset synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cam_clk]
# the clocks are asynchronous, so no hold relation exists from cam_clk to core_clk
set_false_path -hold -from [get_clocks cam_clk] -to [get_clocks core_clk]
# nor from core_clk to cam_clk
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cam_clk]
