# Check directory top level: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling of twice the 11,000-cell estimate of the top's own logic
cells = 22000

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

# NoC ports, north and far
[[timing.port]]
name = "noc*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Controller ports, south and adjacent
[[timing.port]]
name = "mc*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Other ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Every port in scan shift, half the shift period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Share of the 3% static drop above the partitions
[limits]
ir_drop_pct = 2.25

# The top routes to M7, and M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# One beat per cycle each way on every slice
[[goal]]
figure = "bench_read_beats_per_cycle"
min = 0.95

[[goal]]
figure = "bench_write_beats_per_cycle"
min = 0.95

# Streams whose check lines are not resident
[[goal]]
figure = "bench_cold_read_beats_per_cycle"
min = 0.80

[[goal]]
figure = "bench_cold_write_beats_per_cycle"
min = 0.80

# Check-cache hit round trip without contention
[[goal]]
figure = "bench_hit_latency_cycles"
max = 12

# Outline from RTL freeze: the frozen die area, about 3:2 with long edges north and south
[[goal]]
figure = "die_area_um2"
max = 116000

[[goal]]
figure = "outline_aspect"
value = "die_width_um / die_height_um"
min = 1.45
max = 1.55
