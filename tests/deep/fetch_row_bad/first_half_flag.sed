s/^module rds_fetch$/module rds_fetch_copy/
s/^          row_bad <= row_bad || id_bad\[release_id\];$/          row_bad <= 1'b0 || id_bad[release_id];/
