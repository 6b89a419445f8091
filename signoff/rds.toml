include = ["signoff/rds.limits.toml", "signoff/power_sources.toml", "signoff/rds_layout.toml"]
design = "design.json"
# the gate-level runs of the bench take up to 20 minutes each on a loaded machine, and run 24's
# frame1080 run of rds-7500 ran out of time beside two other sign-off runs
patience = 2

[[mode]]
name = "func"
sdc = ["constraints/rds_func.sdc"]
vars = { CORE_PERIOD_PS = "1250.0" }

# release 3.1: the 6400 grade's power may not rise above release 2.1's own figures, rounded up
[[goal]]
figure = "power_mw"
max = 32.58

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 7.02

[[goal]]
figure = "ir_drop_pct"
max = 2.563
