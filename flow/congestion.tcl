# Placed congestion

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl
source $flow_dir/settings.tcl

read_db $pnr_dir/place.odb
read_slow_libs
read_sdc $::env(DESIGN_SDC)
set_wire_values
set_routing_layers -signal $signal_layers
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route the placed design globally and keep only the report
global_route -allow_congestion -verbose -congestion_report_file $pnr_dir/place_congestion_markers.rpt
finish_step congestion
