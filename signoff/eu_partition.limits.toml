# eu_partition sign-off limits
kind = "block"
kit = "asap7"
cells = 54000

# The 3% target holds at 1.25 times the workload's power, so the levels share
# 2.4% at the workload's own power. This level's share is 0.4%, since its
# routed drop read 0.32%.
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Each SRAM draws 4 mW when accessed every cycle. Its Liberty view gives about
# 2.4 mW of that when clocked every cycle, so 1.6 mW is added.
[power]
macro_mw.fakeram_256x128 = 1.6

# Clock on port clk in each mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "test_clk"
modes = ["capture"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "shift_clk"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.035]

# Outline frozen with the RTL: 219.348 x 165.780 um at 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 36364
