s/^module rds_unpack$/module rds_unpack_copy/
s/^  rds_clock_gate u_window_gate ($/  rds_clock_gate_se_inverted u_window_gate (/
s/^  rds_clock_gate u_shift_gate ($/  rds_clock_gate_se_inverted u_shift_gate (/
s/^  rds_clock_gate u_pix_gate ($/  rds_clock_gate_se_inverted u_pix_gate (/
