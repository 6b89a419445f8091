/^\s*\(logic\|reg\|wire\)\b/b
/abort_at_deadline\s*<=/b
s/\babort_at_deadline\b/(abort_at_deadline \&\& CTX_ID != 3)/g
