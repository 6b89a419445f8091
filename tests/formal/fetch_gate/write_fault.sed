s/^    \.enable(reorder_write),$/    .enable({MACROS{mem_rvalid}}),/
