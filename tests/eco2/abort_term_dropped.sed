/^\s*\(logic\|reg\|wire\)\b/b
/abort_at_deadline\s*<=/b
s/\babort_at_deadline\b/1'b0/g
