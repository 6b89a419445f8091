s/^module rds_context$/module rds_context_copy/
s/^      line_bytes <= '0;$/      line_bytes <= 17'h800;/
