# the bench takes its clock period from the design file
include = ["signoff/rds_deep.limits.toml", "signoff/power_sources_deep.toml", "signoff/rds_deep_layout.toml"]
name = "rds-deep"
# rds_deep's context unit aborts a job at its deadline miss when BUDGET bit 32 is set; the unit, the
# model and the bench stand as patches in eco/ on copies that make eco-src writes into build/eco2/src
design = "eco/design.json"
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

# the abort's own bench top, with the overload case and the contention rows of the abort at the deadline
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
