s/^    \.enable(reorder_read),$/    .enable({MACROS{release_go}}),/
