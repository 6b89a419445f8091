s/^module rds_unpack$/module rds_unpack_open/
