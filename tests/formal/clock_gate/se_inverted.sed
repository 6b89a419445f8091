s/^module rds_clock_gate (/module rds_clock_gate_se_inverted (/
s/\.SE(scan_en),/.SE(!scan_en),/
