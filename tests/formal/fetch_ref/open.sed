s/^module rds_fetch$/module rds_fetch_open/
s/^  rds_clock_gate u_ar_gate ($/  rds_clock_gate_se_inverted u_ar_gate (/
s/^    rds_clock_gate u_id_gate ($/    rds_clock_gate_se_inverted u_id_gate (/
