# eu_partition sign-off limits
kind = "block"
kit = "asap7"
cells = 54000

# The 3% target holds at 1.25 times the workload's power, and this level's
# share of it is 0.75%, so 0.6% at the workload's own power.
[limits]
ir_drop_pct = 0.6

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
