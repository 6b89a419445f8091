s/^    \.enable(in_load),$/    .enable(in_load || pad_pending),/
