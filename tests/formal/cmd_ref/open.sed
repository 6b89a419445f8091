s/^module rds_cmd$/module rds_cmd_open/
s/^  rds_clock_gate u_decode_gate ($/  rds_clock_gate_se_inverted u_decode_gate (/
