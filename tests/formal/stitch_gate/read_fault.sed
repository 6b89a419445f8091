s/^    \.enable  (buffer_enable),$/    .enable  (buffer_enable \& {2{request_write}}),/
