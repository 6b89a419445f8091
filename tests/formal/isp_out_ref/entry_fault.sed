s/^        \.enable(entry_write || !rst_n),$/        .enable((push[s] \&\& (write_ptr[s][0] != 1'(e))) || !rst_n),/
