# Layout settings of the 150 MHz grade

# Spare cells
# The grade carries spare-cell clusters from placement on, for later metal-only fixes
set place_spares 1

# Bank read capture
# The SRAM's clock-to-output leaves about 0.7 ns of the 6.666 ns cycle for the capture wire and setup, so the
# capture flops are moved to the output pins after global placement
set capture_at_pins 1

# Clock trunk
# The 16 capture clock gates join the 9 of the lanes and the FP32 unit, more than one node a band can feed
set trunk_nodes_per_band 2

# Placement
# At the 140 MHz grade's target density of 0.45 the grade left 4.8% of the die above the router's capacity, with
# one to four gcell edges over it where the channels' wires turn into the inner passages at the bank corners.
# At 0.40, 3.2% is above it and no edge overflows.
set place_density 0.40
