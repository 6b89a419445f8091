s/^module rds_cmd$/module rds_cmd_copy/
s/^  rds_clock_gate u_word_gate ($/  rds_clock_gate_se_inverted u_word_gate (/
s/^  rds_clock_gate u_decode_gate ($/  rds_clock_gate_se_inverted u_decode_gate (/
s/^    rds_clock_gate u_entry_gate ($/    rds_clock_gate_se_inverted u_entry_gate (/
