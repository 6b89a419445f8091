s/^    \.enable(read_go),$/    .enable(release_go),/
