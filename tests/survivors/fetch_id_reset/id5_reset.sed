s/^      \.enable(id_open || !rst_n),$/      .enable(id_open || (i == 5 ? 1'b0 : !rst_n)),/
