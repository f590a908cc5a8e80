# Channel slice: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling of twice the 19,000-cell estimate
cells = 38000

# One 1.0 GHz clock, scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Share of the 3% static drop inside the partition
[limits]
ir_drop_pct = 0.75

# Partitions route M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Write-buffer SRAM power
[power]
macro_mw.fakeregfile_64x64 = 5.0
