s/^module rds_unpack$/module rds_unpack_open/
s/^  rds_clock_gate u_window_gate ($/  rds_clock_gate_se_inverted u_window_gate (/
