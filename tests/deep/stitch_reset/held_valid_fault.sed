s/^module rds_stitch$/module rds_stitch_copy/
s/^      t_valid <= 1'b0;$/      t_valid <= t_valid;/
