# Edelweiss-MFD: limits of the specification
kind = "block"
kit = "ihp-sg13g2"

# planned size is about 32,000 cells; this ceiling is twice that estimate
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional clock, 140 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.14
uncertainty_ns = [0.05, 0.21]

# scan shift, 25 MHz on the same pin
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

# functional port budgets, against the mean clock arrival at the registers
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 20.0

# scan shift port budgets, at least the functional shares of the period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 50.5]
driver = "sg13g2_buf_2"
load_ff = 20.0

# sustained workload: one 4,096-pixel tile with four iterations
[[goal]]
figure = "bench_tile_cycles"
max = 600000

# last component of a pixel to its result, without backpressure
[[goal]]
figure = "bench_latency_cycles"
max = 22

# outline frozen at RTL freeze: die 2,331.84 x 1,466.64 um, core 2,312.64 x 1,451.52 um (about 1.6:1, 54%)
[[goal]]
figure = "die_area_um2"
max = 3420000
