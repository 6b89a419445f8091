s/^module rds_unpack$/module rds_unpack_copy/
s/^  assign high_to_low = retire_low && !retire_high && high_valid;$/  assign high_to_low = retire_low \&\& high_valid;/
