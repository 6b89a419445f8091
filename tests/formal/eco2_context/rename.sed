s/^module rds_context$/module rds_context_eco2/
