s/^module rds_fetch$/module rds_fetch_copy/
s/^  rds_clock_gate u_row_gate ($/  rds_clock_gate_se_inverted u_row_gate (/
s/^  rds_clock_gate u_burst_gate ($/  rds_clock_gate_se_inverted u_burst_gate (/
/: g_ar_entry$/,/^  end$/s/^    rds_clock_gate u_entry_gate ($/    rds_clock_gate_se_inverted u_entry_gate (/
s/^  rds_clock_gate u_ar_gate ($/  rds_clock_gate_se_inverted u_ar_gate (/
s/^  rds_clock_gate u_r_gate ($/  rds_clock_gate_se_inverted u_r_gate (/
s/^    rds_clock_gate u_id_gate ($/    rds_clock_gate_se_inverted u_id_gate (/
s/^  rds_clock_gate u_reorder_write_gate \[MACROS-1:0\] ($/  rds_clock_gate_se_inverted u_reorder_write_gate [MACROS-1:0] (/
s/^  rds_clock_gate u_reorder_read_gate \[MACROS-1:0\] ($/  rds_clock_gate_se_inverted u_reorder_read_gate [MACROS-1:0] (/
/: g_row_entry$/,/^  end$/s/^    rds_clock_gate u_entry_gate ($/    rds_clock_gate_se_inverted u_entry_gate (/
/: g_skid_entry$/,/^  end$/s/^    rds_clock_gate u_entry_gate ($/    rds_clock_gate_se_inverted u_entry_gate (/
