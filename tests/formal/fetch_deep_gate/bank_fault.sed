s/^    \.enable(reorder_write),$/    .enable({reorder_write[3:0], reorder_write[3:0]}),/
