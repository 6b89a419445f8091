# the bench takes its clock period from the design file
include = ["signoff/rds_deep.limits.toml", "signoff/power_sources_deep.toml", "signoff/rds_deep_layout.toml"]
name = "rds-deep"
design = "design_deep.json"
# the gate-level runs of the bench take up to 20 minutes each on a loaded machine, and run 24's
# frame1080 run of rds-7500 ran out of time beside two other sign-off runs
patience = 2

# the layout; the netlist is the synthesized one with the spare cells that the layout places before
# any logic. The spare flops load only in shift, behind a gate whose enable flop has no reset, so
# their next state is undecided from a free start, and the layout is compared with a netlist that
# holds them too.
[files]
synth = "build/rds_deep/spares.v"
def = "build/rds_deep/final.def"
gds = "build/rds_deep/final.gds"

# release 3.1: power may not rise above release 3.0's own figures, rounded up
[[goal]]
figure = "power_mw"
max = 41.24

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 8.21

[[goal]]
figure = "ir_drop_pct"
max = 2.6

# the outline from release 3.1's first synthesis at 52 % start utilization, 203.958 x 129.330 um
[[goal]]
figure = "die_area_um2"
max = 26378
