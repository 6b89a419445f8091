s/^module rds_context$/module rds_context_copy/
/^  always_ff @(posedge walker_clock) begin$/,/^      case (state)$/ s/^      case (state)$/      at_first_column <= (state == S_SETUP || state == S_ROW_WAIT) ? at_first_column : 1'b1;\n      case (state)/
/^        S_SETUP: begin$/,/^        end$/ s/^          at_first_column <= 1'b1;$/          at_first_column <= at_first_column;/
