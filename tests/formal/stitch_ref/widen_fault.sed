s/^      \.enable  (entry_write || !rst_n),$/      .enable  (entry_write || pop || !rst_n),/
