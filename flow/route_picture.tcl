# Routed layout picture

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
set route_dir $::env(ROUTE_DIR)
read_def $route_dir/route.def

# Draw the cells and signal wires without the supply nets
save_image -resolution 2.0 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $route_dir/route.png
