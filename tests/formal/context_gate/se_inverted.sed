s/^module rds_context$/module rds_context_copy/
s/^  rds_clock_gate u_clock_gate (/  rds_clock_gate_se_inverted u_clock_gate (/
s/^  rds_clock_gate u_job_gate (/  rds_clock_gate_se_inverted u_job_gate (/
s/^  rds_clock_gate u_walker_gate (/  rds_clock_gate_se_inverted u_walker_gate (/
s/^module rds_clock_gate (/module rds_clock_gate_se_inverted (/
s/\.SE(scan_en),/.SE(!scan_en),/
