# HJE sign-off limits, from the specification

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Drop is judged at the slow corner with the macros at their estimated power
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_256x32 = 2.0

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# Scan shift clocks
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_reg"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# West stream
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# East stream
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Sustained probe rate at 2 probes in flight per bank, and first-hit latency of each bank
[[goal]]
figure = "bench_probe_tuples_per_kcycle"
min = 2000

[[goal]]
figure = "bench_first_hit_latency_bank0"
max = 13

[[goal]]
figure = "bench_first_hit_latency_bank1"
max = 13

[[goal]]
figure = "bench_first_hit_latency_bank2"
max = 13

[[goal]]
figure = "bench_first_hit_latency_bank3"
max = 13

[[goal]]
figure = "bench_first_hit_latency_bank4"
max = 13

[[goal]]
figure = "bench_first_hit_latency_bank5"
max = 13

[[goal]]
figure = "bench_first_hit_latency_bank6"
max = 13

[[goal]]
figure = "bench_first_hit_latency_bank7"
max = 13

# Outline frozen at the second RTL freeze: core 305.424 x 203.580 um (48%, 1.5 to 1), die 307.584 x 205.740 um
[[goal]]
figure = "die_area_um2"
max = 63283
