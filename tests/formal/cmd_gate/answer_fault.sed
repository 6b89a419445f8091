s/^    \.enable(decode_take || decode_answer || !rst_n),$/    .enable(decode_take || !rst_n),/
