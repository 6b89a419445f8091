s/^    \.enable  (pix_load || !rst_n),$/    .enable  (pix_load || shift_valid || !rst_n),/
