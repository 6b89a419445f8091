set shift_period 10000.0
# one layout serves both grades, so every crossing bound takes the faster grade's period
set crossing_bound 1066.6

# core_clk
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# cam_clk
create_clock -name cam_clk -period $shift_period [get_ports cam_clk]
set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks cam_clk]
set_clock_uncertainty -hold 8.0 [get_clocks cam_clk]

# shift mode: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# shift mode: the resets come straight from their pins, past the synchronizers
set_case_analysis 1 [get_ports test_mode]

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

# scan chains 0 to 7 on core_clk, 8 and 9 on cam_clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set cam_scan_inputs [get_ports {scan_in[8] scan_in[9]}]
set cam_scan_outputs [get_ports {scan_out[8] scan_out[9]}]
set_input_delay {*}$core_edge -max [expr {0.40 * $shift_period}] $core_scan_inputs
set_input_delay {*}$core_edge -min 0.0 $core_scan_inputs
set_output_delay {*}$core_edge -max [expr {0.40 * $shift_period}] $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs
set_input_delay {*}$cam_edge -max [expr {0.40 * $shift_period}] $cam_scan_inputs
set_input_delay {*}$cam_edge -min 0.0 $cam_scan_inputs
set_output_delay {*}$cam_edge -max [expr {0.40 * $shift_period}] $cam_scan_outputs
set_output_delay {*}$cam_edge -min 0.0 $cam_scan_outputs

# functional ports
# they carry no test data and have no budget in shift mode, so they keep only the
# crossing bound from and to their pins
set functional_inputs [get_ports {cmd_tvalid cmd_tdata[*] cmd_tlast cmd_rsp_tready mem_arready mem_rvalid mem_rdata[*] mem_rid[*] mem_rresp[*] mem_rlast isp_tready live0_tvalid live0_tdata[*] live0_tlast live0_tuser live1_tvalid live1_tdata[*] live1_tlast live1_tuser}]
set functional_outputs [get_ports {cmd_tready cmd_rsp_tvalid cmd_rsp_tdata[*] cmd_rsp_tlast cmd_irq mem_arvalid mem_araddr[*] mem_arlen[*] mem_arsize[*] mem_arburst[*] mem_arid[*] mem_rready isp_tvalid isp_tdata[*] isp_tid[*] isp_tuser[*] isp_tlast live0_tready live1_tready}]
set_max_delay $crossing_bound -ignore_clock_latency -from $functional_inputs
# the same bound to the functional outputs
set_max_delay $crossing_bound -ignore_clock_latency -to $functional_outputs

# resets
# in test mode both resets drive the flops straight from their pins, asynchronously to either
# clock, so their arrival is held to the crossing bound
set reset_inputs [get_ports {core_rst_n cam_rst_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
# the tester holds the resets still during shift, so they have no hold relation
set_false_path -hold -from $reset_inputs

# clock crossings
# the chains stay within one clock, and the paths between the domains end on data inputs that
# the scan mux shuts, on rds_sync or on the line-mark queue, so they keep the functional bound
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cam_clk] -to [get_clocks core_clk]
# the same bound from core_clk into cam_clk
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cam_clk]
# the tester runs the two clocks apart, so no hold relation exists from cam_clk to core_clk
set_false_path -hold -from [get_clocks cam_clk] -to [get_clocks core_clk]
# nor from core_clk to cam_clk
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cam_clk]
