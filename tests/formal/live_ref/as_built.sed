s/^module rds_live #($/module rds_live_open #(/
