s/^              miss_ack\[k\] <= 1'b1;$/              miss_ack[k] <= 1'b1;\n              if (k == 0) end_ack[k] <= 1'b1;/
