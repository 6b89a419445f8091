# the bench takes its clock period from the design file
include = ["signoff/rds_7500.limits.toml", "signoff/power_sources.toml", "signoff/rds_layout.toml"]
name = "rds-7500"
design = "design_7500.json"
# the gate-level runs of the bench take up to 20 minutes each on a loaded machine, and run 24's
# frame1080 run of rds-7500 ran out of time beside two other sign-off runs
patience = 2

[[mode]]
name = "func"
sdc = ["constraints/rds_func.sdc"]
vars = { CORE_PERIOD_PS = "1066.6" }

# release 3.1: the 7500 grade's power may not rise above release 2.1's own figures, rounded up
[[goal]]
figure = "power_mw"
max = 34.76

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 8.17

[[goal]]
figure = "ir_drop_pct"
max = 2.6
