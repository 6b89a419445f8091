s/^module rds_context$/module rds_context_copy/
/^  always_ff @(posedge walker_clock) begin$/,/^      case (state)$/ s/^      case (state)$/      if (state == S_ROW_WAIT \&\& desc_ready \&\& row != 7'(TILE_ROWS - 1) \&\& !aborting \&\& !(last_col \&\& last_band)) at_first_column <= last_col || next_x0 == 16'd0;\n      case (state)/
/^        S_ROW_WAIT: begin$/,/^        end$/ s/^                at_first_column <= 1'b1;$/                at_first_column <= at_first_column;/
/^        S_ROW_WAIT: begin$/,/^        end$/ s/^                at_first_column <= (next_x0 == 16'd0);$/                at_first_column <= at_first_column;/
