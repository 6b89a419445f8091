# the bench takes its clock period from the design file
include = ["signoff/rds_deep.limits.toml", "signoff/power_sources_deep.toml", "signoff/rds_deep_layout.toml"]
name = "rds-deep"
design = "design_deep.json"
# the gate-level runs of the bench take up to 20 minutes each on a loaded machine, and run 24's
# frame1080 run of rds-7500 ran out of time beside two other sign-off runs
patience = 2

# release 3.0: 2.1's 34.8 mW at 937.5 MHz, the four added register files' 6.0 mW of fixed power and about
# 0.6 mW of their views, with the standard cells held to 8.6 mW
[[goal]]
figure = "power_mw"
max = 41.8

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 8.6

[[goal]]
figure = "ir_drop_pct"
max = 2.6

# the outline from the first synthesis at 52 % start utilization, 208.602 x 132.030 um
[[goal]]
figure = "die_area_um2"
max = 27542
