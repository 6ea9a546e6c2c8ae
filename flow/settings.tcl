# Layout settings

# Floorplan
# The outline was frozen at RTL freeze. The floorplan reports the utilization that the netlist gives inside it,
# against the target of 54 % at an aspect of about 1.6.
set core_width 2312.64
set core_height 1451.52
set core_margin_x 9.60
set core_margin_y 7.56
set utilization_pct 54.0
set aspect_ratio 1.6
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
# Allow 15 % for the clock tree and timing repair, the low end of what they add on this kit.
set tree_repair_growth 0.15
# SRAM input hold is padded with delay cells, about 1,600 of them.
set hold_pad_cells 1600
set hold_pad_cell sg13g2_dlygate4sd3_1

# Macros
# Banks in two columns at the west and east edges (columns) or in two rows along the north and south edges (rows)
set bank_topology columns
set bands_per_column 4
set outer_passage 45.0
set inner_passage 45.0
set lane_channel 180.0
set centre_strip 720.0
set macro_halo 10.0
# Rows only: a passage under the south row for the wires of the south pins, and the gap between the two middle
# banks of each row, wide enough for the BIST pins two Metal2 tracks apart
set south_passage 45.0
set centre_gap 130.0
# Global-routing grid, 15 Metal2 tracks from the die origin, and the share of a gcell at most that a bank may
# cover under its pin edge
set route_gcell 7.2
set bank_edge_gcell_share 0.3

# Pins
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set clock_pin_x 20.0
set reset_pin_x 30.0
set west_pin_span 180.0
set east_pin_span 180.0
set scan_pin_range {60 260}
set bist_pin_range {830 1500}

# Power grid
set rail_width 0.44
set strap_width_tm1 2.20
set strap_pitch_tm1 302.4
# TopMetal1 straps stand in VDD and VSS pairs, whose offset the grid script derives from the passages
set strap_spacing_tm1 3.0
set strap_clearance 8.0
set sram_strap_width 2.00
set sram_strap_pitch 27.0
set sram_strap_offset 6.0

# Placement
set signal_layers Metal2-Metal5
# The clock trunk, the nets of the tree that reach no register or SRAM, keeps to the two upper layers
set clock_trunk_layers Metal4-Metal5
# Trunk nodes at each band's channel level, each feeding at most eight taps and clock gates
set trunk_nodes_per_band 1
# Buffer put at the root of a tree that is early, one a round, to delay it to the latest
set balance_buffer sg13g2_buf_8
# Clock gates fed from the trunk nodes, by instance name; the others are register gates on the taps
set trunk_gate_patterns {*}
# Registers of a register gate's copy, which stands where a leaf buffer would; 0 leaves the gates whole
set gate_leaf_size 0
# Buffer between each register gate and its registers, none by default
set gate_leaf_buffer ""
set place_density 0.45
# Share of placement overflow at or under which the timing-driven placement's own repair passes are kept; 0 keeps
# none, and repair after placement buffers and sizes on the placed wires instead
set place_keep_repair 1.0
# Tie cells shared by at most this many neighbouring loads along rows of tie_row um; 0 leaves the ties to repair
set tie_group_size 0
set tie_row 30.0
# Hold repair with the ideal clock at placement, ahead of the repair behind the clock tree
set place_hold_repair 1
set scan_chains 8
set scan_buffer sg13g2_buf_4
# Scan enable tree built by place, from rows of scan_enable_row um up; 0 leaves the scan enable to repair
set scan_enable_tree 0
set scan_enable_row 30.0
set scan_enable_leaf_buffer sg13g2_buf_1
set scan_enable_buffer sg13g2_buf_2
# Hold margin beyond the 0.05 ns uncertainty. The ideal clock has no slew, and the SRAM's hold time rises with
# the slew at its clock pin, by 0.09 ns on address and enables for 0.1 ns of slew at the slow corner.
set place_hold_margin 0.10

# Global routing
# Metal4 and Metal5 carry no pin access, so their cut only leaves the detailed router room to jog
set route_adjustments {Metal2 0.2 Metal3 0.2 Metal4 0.05 Metal5 0.05}
# Tracks over capacity, summed over the gcell edges, that the detailed router is left to resolve
set route_overflow_limit 0
# Setup repair on the global routes where setup misses; 0 leaves it to the ECO on the extracted wires
set grt_setup_repair 1

# Timing ECO
# Setup margin on the slow corner's RC
set eco_setup_margin 0.3
# Rounds of repair and routing; a round after the first runs only while setup is under eco_round_margin, hold
# misses, or a slew or load limit is broken
set eco_rounds 1
set eco_round_margin 0.05
# Share of each load limit, in percent, that the ECO's repair keeps in hand on the extracted wires; 0 repairs none
set eco_cap_margin 0
# Cells with at least this setup slack at their output are tried one drive smaller ahead of the ECO's repair, and
# kept where setup stays at the margin and hold at the hold margin; 0 tries none
set downsize_slack 0.0
set downsize_margin 0.3
set downsize_passes 1
# Edge at an SRAM input that downsizing keeps to: 60% of the SRAM's limit of 0.595 ns at the slow corner, as repair
set downsize_sram_slew 0.357

# Spare cells, placed with the design's own cells by a speed grade that carries them from placement on
set place_spares 0
# Number of spare clusters, shared out over the unit areas; 0 gives one a square of the pitch
set spare_clusters 0
# SRAM clock pins ahead of their lane's registers by this much at the slow corner, 0 for the same depth; a buffer
# stage is taken as sram_clock_stage, and an early net is looked for within sram_clock_reach um
set sram_clock_advance 0.0
set sram_clock_stage 0.10
set sram_clock_reach 300.0
# Bank read capture flops moved to their SRAM output pins after global placement
set capture_at_pins 0

# Speed grade
# A speed grade's own settings follow, and override those above
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}
