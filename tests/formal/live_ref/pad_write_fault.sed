s/^    \.enable(buffer_write),$/    .enable({2{word_kept}}),/
