# the workload's single-context tile phase, from its first ISP beat to the last beat of its eighth tile
include = ["signoff/rds_deep.limits.toml", "signoff/power_sources_deep.toml", "signoff/rds_deep_layout.toml"]
name = "rds-deep-tile"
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
from_ns = 555
to_ns = 11011

# release 3.0: the drop in the busiest window is held to 2.6% of the supply
[[goal]]
figure = "ir_drop_pct"
max = 2.6
