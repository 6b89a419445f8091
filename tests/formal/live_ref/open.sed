s/^module rds_live #($/module rds_live_open #(/
s/^  rds_clock_gate u_mark_gate ($/  rds_clock_gate_se_inverted u_mark_gate (/
s/^  rds_clock_gate u_read_clock_gate ($/  rds_clock_gate_se_inverted u_read_clock_gate (/
