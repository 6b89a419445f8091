/^  always_ff @(posedge walker_clock) begin$/,/^      case (state)$/ s/^      case (state)$/      col_bytes <= (state == S_COLUMN) ? col_bytes : column_bytes;\n      case (state)/
/^        S_COLUMN: begin$/,/^        end$/ s/^          col_bytes <= column_bytes;$/          col_bytes <= col_bytes;/
