# the workload's all-context phase with both live inputs, from its first ISP beat to its last
include = ["signoff/rds_7500.limits.toml", "signoff/power_sources.toml", "signoff/rds_layout.toml"]
name = "rds-7500-contexts"
design = "design_7500.json"

[[mode]]
name = "func"
sdc = ["constraints/rds_func.sdc"]
vars = { CORE_PERIOD_PS = "1066.6" }

[power]
from_ns = 10981
to_ns = 34733

# release 2.1: the drop in the busiest window is held to 2.6% of the supply
[[goal]]
figure = "ir_drop_pct"
max = 2.6
