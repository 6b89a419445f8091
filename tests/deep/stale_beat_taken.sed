s/^  assign write_go = r_valid && (write_remaining != 5'd0) && id_issued\[r_id\];$/  assign write_go = r_valid \&\& id_issued[r_id];/
