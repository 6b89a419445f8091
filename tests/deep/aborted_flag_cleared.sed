s/^          if (check_done) begin$/          if (CTX_ID == 2 \&\& check_pass) flag_aborted <= 1'b0;\n          if (check_done) begin/
