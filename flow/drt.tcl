# Detailed routing

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl

set route_dir $::env(ROUTE_DIR)
read_db $route_dir/grt.odb
read_corner_libs
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
finish_step read

# Route globally again with the settings of the global-route stage, for the guides and the antenna repair
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route
finish_step global_route

# Mend antenna violations on the global routes while the rows still have room for diodes
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
global_route -end_incremental
finish_step antennas

# Fill the rows with filler cells alone before routing, since the kit's decap cells break a Metal1 rule
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name $route_dir/drt_check.rpt
finish_step fill

# Route on the guides; the router mends the antenna violations left
detailed_route -output_drc $route_dir/drt_violations.rpt -verbose 1
check_antennas -report_file $route_dir/drt_antenna.rpt
finish_step detailed_route

# Count what the router's checker still finds
drt::check_drc -output_file $route_dir/drt_drc.rpt
report_design_area
estimate_parasitics -global_routing
report_corner_slack

write_db $route_dir/route.odb
finish_step route
