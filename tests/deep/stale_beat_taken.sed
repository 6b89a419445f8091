s/^  assign write_go = r_valid && (write_remaining != 5'd0);$/  assign write_go = r_valid;/
