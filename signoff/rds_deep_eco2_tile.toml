# release 3.2 only: make signoff and CI no longer run this configuration, which runs at commit 41951fc
# ECO 3.2 in the workload's single-context tile phase, from its first ISP beat to the last beat of its eighth tile
include = ["signoff/rds_deep.limits.toml", "signoff/power_sources_deep.toml", "signoff/rds_deep_layout.toml"]
name = "rds-deep-eco2-tile"
design = "eco/design.json"

# ECO 3.2's layout, judged against the patched RTL's netlist with the spare cells left free
[files]
synth = "build/eco2/rds_deep/spares.v"
def = "build/eco2/rds_deep/final.def"
gds = "build/eco2/rds_deep/final.gds"

[power]
from_ns = 555
to_ns = 11011

# the drop in the busiest window is held to 2.6% of the supply, as in release 3.1
[[goal]]
figure = "ir_drop_pct"
max = 2.6
