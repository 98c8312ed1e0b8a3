# splitseq sign-off limits
kind = "block"
kit = "asap7"
cells = 32000

# The 3% target holds at 1.25 times the workload's power, so the levels share
# 2.4% at the workload's own power. This level's share, from the bumps to the
# partitions' pins and the top's own cells, is 2.0%.
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each SRAM draws 4 mW when accessed every cycle. Its Liberty view gives about
# 2.4 mW of that when clocked every cycle, so 1.6 mW is added.
[power]
macro_mw.fakeram_256x128 = 1.6

# Clocks
[[timing.clock]]
name = "clk"
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "pclk"
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "test_clk"
period_ns = 4.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "shift_clk_*"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.035]

# Port budgets in functional mode
[[timing.port]]
name = "dp_*"
modes = ["func"]
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "alu*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dispatch_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Drivers and loads of every other port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# One pass per cycle in every partition on the sustained workload
[[goal]]
figure = "bench_pass_rate_pct"
min = 100

# Outline frozen with the RTL: 918.756 x 266.220 um, about 3.5:1
[[goal]]
figure = "die_area_um2"
max = 244592
