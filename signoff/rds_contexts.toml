# the workload's all-context phase with both live inputs, from its first ISP beat to its last
include = ["signoff/rds.limits.toml", "signoff/power_sources.toml", "signoff/rds_layout.toml"]
name = "rds-contexts"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/rds_func.sdc"]
vars = { CORE_PERIOD_PS = "1250.0" }

[power]
from_ns = 12859
to_ns = 40666

# release 2.1: the 6400 grade's drop in this window may not rise above release 2.0's
[[goal]]
figure = "ir_drop_pct"
max = 2.532
