# Routed DEF and netlist

set route_dir $::env(ROUTE_DIR)
read_db $route_dir/final.odb
write_def $route_dir/route.def

# Leave the filler cells out of the netlist, because they have neither pins nor function
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $route_dir/route.v
