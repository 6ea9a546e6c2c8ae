# Placed layout pictures

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $pnr_dir/place.def

# Draw the cells without the supply nets, then the estimated routing congestion (RUDY)
set no_supply {-display_option {{Nets/Power} false} -display_option {{Nets/Ground} false}}
save_image -resolution 2.0 {*}$no_supply $pnr_dir/place.png
save_image -resolution 2.0 {*}$no_supply -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
  $pnr_dir/place_rudy.png
gui::dump_heatmap RUDY $pnr_dir/place_rudy.csv
