include = ["signoff/rds.limits.toml", "signoff/power_sources.toml", "signoff/rds_layout.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/rds_func.sdc"]
vars = { CORE_PERIOD_PS = "1250.0" }
