s/^          end else if (settle_count != 3'd4) begin$/          end else if (settle_count != 3'd1) begin/
