s/^    \.FETCH_IDS(32),$/    .FETCH_IDS(16),/
