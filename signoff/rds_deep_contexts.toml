# the workload's all-context phase with both live inputs, from its first ISP beat to its last
include = ["signoff/rds_deep.limits.toml", "signoff/power_sources_deep.toml", "signoff/rds_deep_layout.toml"]
name = "rds-deep-contexts"
design = "eco/design.json"

# the layout; the netlist is the synthesized one with the spare cells that the layout places before
# any logic. The spare flops load only in shift, behind a gate whose enable flop has no reset, so
# their next state is undecided from a free start, and the layout is compared with a netlist that
# holds them too.
[files]
synth = "build/rds_deep/spares.v"
def = "build/rds_deep/final.def"
gds = "build/rds_deep/final.gds"

[power]
from_ns = 11076
to_ns = 34852

[[goal]]
figure = "ir_drop_pct"
max = 2.6
