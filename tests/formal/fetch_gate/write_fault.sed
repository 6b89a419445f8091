s/^    \.enable(write_go),$/    .enable(mem_rvalid),/
