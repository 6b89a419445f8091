/: g_ar_entry$/,/^  end$/s/^    rds_clock_gate u_entry_gate ($/    rds_clock_gate_se_inverted u_entry_gate (/
/: g_row_entry$/,/^  end$/s/^    rds_clock_gate u_entry_gate ($/    rds_clock_gate_se_inverted u_entry_gate (/
