# Woodlark-LRE area derivative sign-off limits, from the specification's targets.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[timing]
max_delay_ns = 0.909

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Ports in func
[[timing.port]]
name = "hdr_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "copy*"
modes = ["func"]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Ports in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 2.0

[[goal]]
figure = "bench_copy_rate"
min = 2.0

[[goal]]
figure = "bench_max_first_copy_latency_max"
max = 13

[[goal]]
figure = "first_copy_latency_spread"
value = "bench_max_first_copy_latency_max - bench_min_first_copy_latency_min"
max = 0

# Outline from 65% starting utilization, height 1.2 times width, sides on the
# 2.16 um grid: core 153.36 x 183.60 um, die 157.68 x 187.92 um (29,631 um2)
[[goal]]
figure = "die_area_um2"
max = 29632

# Hold margin for flat chip timing: the chip times its eight engines flat and
# needs at least 10 ps of hold slack, beyond the 10 ps hold uncertainty, at every
# endpoint of the block in every mode and corner
[[goal]]
figure = "hold_slack_ns"
min = 0.010
