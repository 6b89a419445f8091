s/^module rds_unpack$/module rds_unpack_bit159/
s/shift_bytes <= coarse;/shift_bytes <= {coarse[191:160], 1'b0, coarse[158:0]};/
