# the workload's all-context phase with both live inputs, from its first ISP beat to its last
include = ["signoff/rds_deep.limits.toml", "signoff/power_sources_deep.toml", "signoff/rds_deep_layout.toml"]
name = "rds-deep-contexts"
design = "design_deep.json"

[power]
from_ns = 11076
to_ns = 34852

[[goal]]
figure = "ir_drop_pct"
max = 2.6
