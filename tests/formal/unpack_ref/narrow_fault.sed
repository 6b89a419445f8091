s/^    \.enable  (window_write || !rst_n),$/    .enable  (into_low || into_high || !rst_n),/
