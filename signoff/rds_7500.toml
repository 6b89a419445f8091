# the bench takes its clock period from the design file
include = ["signoff/rds_7500.limits.toml", "signoff/power_sources.toml", "signoff/rds_layout.toml"]
name = "rds-7500"
design = "design_7500.json"

[[mode]]
name = "func"
sdc = ["constraints/rds_func.sdc"]
vars = { CORE_PERIOD_PS = "1066.6" }
