# the workload's single-context tile phase, from its first ISP beat to the last beat of its eighth tile
include = ["signoff/rds_7500.limits.toml", "signoff/power_sources.toml", "signoff/rds_layout.toml"]
name = "rds-7500-tile"
design = "design_7500.json"

[[mode]]
name = "func"
sdc = ["constraints/rds_func.sdc"]
vars = { CORE_PERIOD_PS = "1066.6" }

[power]
from_ns = 456
to_ns = 10913

# release 2.1: the drop in the busiest window is held to 2.6% of the supply
[[goal]]
figure = "ir_drop_pct"
max = 2.6
