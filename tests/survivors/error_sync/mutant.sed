s/^module rds_live #($/module rds_live_copy #(/
s/^  rds_sync #(.WIDTH(1)) u_sync_error ($/  rds_sync_meta_inverted #(.WIDTH(1)) u_sync_error (/
s/^module rds_sync #($/module rds_sync_meta_inverted #(/
s/^      stable <= meta;$/      stable <= ~meta;/
