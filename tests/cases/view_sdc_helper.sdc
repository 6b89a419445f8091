# a view SDC that still takes its period from the environment and its port budgets from the sign-off command's helper
create_clock -name core_clk -period $::env(CORE_PERIOD_PS) [get_ports core_clk]
create_clock -name cam_clk -period 1876.0 [get_ports cam_clk]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set_input_delay {*}$core_edge -max 625.0 [get_ports {mem_rdata[*]}]
set_output_delay -clock cam_clk -max [expr {750.4 - [mean_clock_arrival cam_clk]}] [get_ports live0_tready]
