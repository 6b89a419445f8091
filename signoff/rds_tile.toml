# the workload's single-context tile phase, from its first ISP beat to the last beat of its eighth tile
include = ["signoff/rds.limits.toml", "signoff/power_sources.toml", "signoff/rds_layout.toml"]
name = "rds-tile"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/rds_func.sdc"]
vars = { CORE_PERIOD_PS = "1250.0" }

[power]
from_ns = 527
to_ns = 12789

# release 2.1: the 6400 grade's drop in this window may not rise above release 2.0's
[[goal]]
figure = "ir_drop_pct"
max = 2.646
