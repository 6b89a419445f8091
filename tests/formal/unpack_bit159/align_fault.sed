s/|| frame_addr\[4:0\] != 5'd0) begin/) begin/
