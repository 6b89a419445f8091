s/^module rds_fetch$/module rds_fetch_open/
