s/\(abort_at_deadline\s*<=\s*\)\(1'b0\|'0\|1'd0\|0\)\s*;/\1abort_at_deadline;/
