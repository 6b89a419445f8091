s/^module rds_context$/module rds_context_open/
s/^  rds_clock_gate u_walker_gate (/  rds_clock_gate_se_inverted u_walker_gate (/
