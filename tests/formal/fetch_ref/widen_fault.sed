s/^      \.enable(entry_write),$/      .enable(entry_write || beat_pop),/
