s/^    \.enable(sums_load || !rst_n),$/    .enable(sums_load || ack_valid || !rst_n),/
