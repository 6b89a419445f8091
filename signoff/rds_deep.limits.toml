# deep-ring derivative for the 7,500 part: core_clk 937.5 MHz, an eighth of the LPDDR5X rate; 1.0666 ns is the period rounded down
kind = "block"
kit = "asap7"
cells = 100000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 1.0666

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0666
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "cam_clk"
modes = ["func"]
period_ns = 1.876
uncertainty_ns = [0.008, 0.05628]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "isp_*"
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 65]
load_ff = 10

[[timing.port]]
name = "mem_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 45]

[[timing.port]]
name = "live*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 40]

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram_256x128 = 3.0

[[goal]]
figure = "bench_tile_cycles"
max = 1300

[[goal]]
figure = "bench_live_latency_cycles"
max = 6

# the rate at 400 ns of fabric latency, 375 cycles at 937.5 MHz
[[goal]]
figure = "bench_tile_cycles_400ns"
max = 1300
