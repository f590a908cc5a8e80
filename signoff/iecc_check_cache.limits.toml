# Check cache: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling of twice the 21,000-cell estimate
cells = 42000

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

# Data-way and tag SRAM power
[power]
macro_mw.fakeram_256x128 = 8.0
macro_mw.fakeram7_64x28 = 2.0
