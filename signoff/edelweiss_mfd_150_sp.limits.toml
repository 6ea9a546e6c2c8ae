# Edelweiss-MFD, 150 MHz grade with its power recovered, with single-port memories: limits of the specification
# The same function, stream ports, latency and workload as the 150 MHz grade with its power recovered, closed at
# the same clock and power, with each lane's bank a single-port 256 x 32 SRAM in place of the two-port one, and
# its outline derived again at the specification's 54% utilization, so that the die is about a fifth smaller.
kind = "block"
kit = "ihp-sg13g2"

# planned size is about 32,000 cells; twice that estimate, as for the 140 MHz grade, and a goal below holds the
# synthesized logic cells to it
cells = 64000

[limits]
ir_drop_pct = 3.0
# the bench's coverage of the RTL with single-port banks stays near the 140 MHz grade's (98.3% of lines, 97.6% of
# branches)
lines_percent = 98.0
branches_percent = 97.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional clock, 150 MHz (6.666 ns, rounded down)
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.21]

# scan shift, 25 MHz on the same pin, as for the 140 MHz grade
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

# functional port budgets, against the mean clock arrival at the registers: the same delays outside the block as
# for the 140 MHz grade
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

# synthesized cells, buffers and ties aside: at most twice the planned estimate
[[goal]]
figure = "logic_cells"
max = 64000

# sustained workload: one 4,096-pixel tile with four iterations
[[goal]]
figure = "bench_tile_cycles"
max = 600000

# last component of a pixel to its result, without backpressure: exactly that of the 140 MHz grade, since the
# packetizer's delay line has a fixed depth
[[goal]]
figure = "bench_latency_cycles"
min = 17
max = 17

# single-port banks of half the two-port macro's area: at most 2.65 mm2, about 18% below the 3,246,401 um2 of the
# grade in its smaller outline, at the same 54% utilization
[[goal]]
figure = "die_area_um2"
max = 2650000

# power at the workload (one 4,096-pixel tile with four iterations) at 150 MHz, typical corner: at least 20%
# below the 150 MHz grade's 78.0 mW
[[goal]]
figure = "power_mw"
max = 62.0
