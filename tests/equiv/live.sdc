create_clock -name core_clk -period $::env(CORE_PERIOD_PS) [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $::env(CORE_PERIOD_PS)}] [get_clocks core_clk]
create_clock -name cam_clk -period 1876.0 [get_ports cam_clk]
set_clock_uncertainty -setup 56.28 [get_clocks cam_clk]
set_clock_groups -asynchronous -group core_clk -group cam_clk

# functional mode
set_case_analysis 0 [get_ports scan_en]
