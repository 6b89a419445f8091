s/^module rds_live #($/module rds_live_copy #(/
s/^  rds_clock_gate u_in_gate ($/  rds_clock_gate_se_inverted u_in_gate (/
s/^  rds_clock_gate u_mark_gate ($/  rds_clock_gate_se_inverted u_mark_gate (/
s/^  rds_clock_gate u_buffer_write_gate \[1:0\] ($/  rds_clock_gate_se_inverted u_buffer_write_gate [1:0] (/
s/^  rds_clock_gate u_buffer_read_gate \[1:0\] ($/  rds_clock_gate_se_inverted u_buffer_read_gate [1:0] (/
s/^  rds_clock_gate u_read_clock_gate ($/  rds_clock_gate_se_inverted u_read_clock_gate (/
