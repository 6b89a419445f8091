s/^module rds_unpack$/module rds_unpack_copy/
s/^  assign high_to_low = retire_low && !retire_high && high_valid;$/  assign high_to_low = retire_low \&\& high_valid;/
s/^  assign kept_low_valid = retire_high ? 1'b0 : (retire_low ? high_valid : low_valid);$/  assign kept_low_valid = retire_low ? high_valid : low_valid;/
