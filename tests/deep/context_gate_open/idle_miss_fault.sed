s/^module rds_context$/module rds_context_copy/
s/^    \.enable(gate_enable),$/    .enable(1'b1),/
s/^  assign miss_now = job_live && deadline_due;$/  assign miss_now = deadline_due;/
