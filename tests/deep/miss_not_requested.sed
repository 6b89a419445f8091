s/^        miss_req <= 1'b1;$/        miss_req <= CTX_ID != 3;/
