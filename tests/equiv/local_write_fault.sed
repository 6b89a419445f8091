s/^                      ? r_valid && (r_id == ID_WIDTH'(i)) && (id_remaining\[i\] != 5'd0) && id_issued\[i\]$/                      ? r_valid \&\& (r_id == ID_WIDTH'(i)) \&\& id_issued[i]/
