s/^module rds_live #($/module rds_live_copy #(/
s/^    \.read(buffer_read),$/    .read({buffer_read[1], 1'b1}),/
