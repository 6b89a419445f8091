# release 3.2 only: make signoff and CI no longer run this configuration, which runs at commit 41951fc
# ECO 3.2 on release 3.1's routed rds_deep: the abort at the deadline, in metal alone from spare
# cells; the patched RTL, model and bench are the copies that make eco-src writes into build/eco2/src
include = ["signoff/rds_deep.limits.toml", "signoff/power_sources_deep.toml", "signoff/rds_deep_layout.toml",
           "signoff/rds_deep_eco2_frozen.toml"]
name = "rds-deep-eco2"
design = "eco/design.json"
patience = 2

# the netlist that the layout is judged against is the patched RTL's, with the spare cells that the
# ECO left free
[files]
synth = "build/eco2/rds_deep/spares.v"
def = "build/eco2/rds_deep/final.def"
gds = "build/eco2/rds_deep/final.gds"

[[rebuilt]]
built = "build/eco2/rds_deep/frozen.toml"
committed = "signoff/rds_deep_eco2_frozen.toml"

# the ECO's own bench top, with the overload case and the contention rows of the abort at the deadline
[[extra_bench]]
top = "rds_eco2_tb"
files = [
  "build/eco2/src/model/fakeregfile_128x64.sv",
  "build/eco2/src/model/fakeram_256x128.sv",
  "build/eco2/src/model/rds_ref_pkg.sv",
  "build/eco2/src/tb/rds_tb_pkg.sv",
  "build/eco2/src/tb/rds_tb_live.sv",
  "build/eco2/src/tb/rds_tb_tests.sv",
  "build/eco2/src/tests/bench/rds_reset_outputs.sv",
  "build/eco2/src/tests/bench/rds_response_outputs.sv",
  "build/eco2/src/tests/deep/rds_deep_pkg.sv",
  "build/eco2/src/tests/deep/rds_deep_memory.sv",
  "build/eco2/src/tests/deep/rds_deep_tests.sv",
  "build/eco2/src/tests/eco2/rds_eco2_tests.sv",
  "build/eco2/src/tests/eco2/rds_eco2_tb.sv",
]
plusargs = ["+test=overload_kept", "+test=overload_aborted", "+test=boundary", "+test=race", "+test=job_end",
            "+test=budget_bits", "+test=reset_bit"]
timescale = "1ns/1ps"

# the overload case: context 1 misses with bit 32 written 0 and meets its deadline with it written 1
[[goal]]
figure = "bench_overload_margin_kept_cycles"
max = -1

[[goal]]
figure = "bench_overload_margin_aborted_cycles"
min = 0

# timing within 5 ps of release 3.1's own figures (+77.27 and +11.55 ps)
[[goal]]
figure = "setup_slack_ns"
min = 0.07227

[[goal]]
figure = "hold_slack_ns"
min = 0.00655

# power no higher than release 3.1's own figures, rounded up
[[goal]]
figure = "power_mw"
max = 40.56

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 7.55

[[goal]]
figure = "ir_drop_pct"
max = 2.6

[[goal]]
figure = "die_area_um2"
max = 26378
