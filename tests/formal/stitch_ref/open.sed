s/^module rds_stitch$/module rds_stitch_open/
