s/^module rds_isp_out$/module rds_isp_out_copy/
s/^      rds_clock_gate u_entry_gate ($/      rds_clock_gate_se_inverted u_entry_gate (/
