s/^module rds_stitch$/module rds_stitch_copy/
s/^    rds_clock_gate u_entry_gate ($/    rds_clock_gate_se_inverted u_entry_gate (/
s/^  rds_clock_gate u_request_gate ($/  rds_clock_gate_se_inverted u_request_gate (/
s/^  rds_clock_gate u_buffer_gate \[1:0\] ($/  rds_clock_gate_se_inverted u_buffer_gate [1:0] (/
s/^  rds_clock_gate u_overlap_gate ($/  rds_clock_gate_se_inverted u_overlap_gate (/
s/^  rds_clock_gate u_t_gate ($/  rds_clock_gate_se_inverted u_t_gate (/
