create_clock -name core_clk -period $::env(CORE_PERIOD_PS) [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $::env(CORE_PERIOD_PS)}] [get_clocks core_clk]

# functional mode
set_case_analysis 0 [get_ports scan_en]
