s/^module rds_context$/module rds_context_copy/
s/^    \.enable(gate_enable),$/    .enable(1'b1),/
