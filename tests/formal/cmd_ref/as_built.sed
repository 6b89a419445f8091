s/^module rds_cmd$/module rds_cmd_open/
