s/^      if (job_live \&\& rd_error) begin$/      if (CTX_ID == 2 \&\& check_done \&\& check_pass) flag_aborted <= 1'b0;\n      if (job_live \&\& rd_error) begin/
