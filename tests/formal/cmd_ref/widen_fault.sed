s/^      \.enable(entry_write || !rst_n),$/      .enable(entry_write || queue_push || !rst_n),/
